# ======================================================================
# abstract_lef.tcl
# Block abstract with whole-die obstructions
# ======================================================================

# Each used layer's obstruction spans the whole die, so that the placement
# stage's abstract, on which the top is built, and the routed block's
# abstract are alike. The bloated boxes that write_abstract_lef gives end
# where the cells or the wires end. The block's own wires also run in the
# margin between its core and its edge, so an obstruction of the core's
# width alone let the top's wires onto them (two shorts on M3 in LVS).
proc write_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file.raw
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]
  set input [open $file.raw]
  set lines {}
  set in_obstruction 0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s} $line]} {
      lappend lines $line "     RECT  $box ;"
      continue
    } elseif {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
      continue
    } elseif {$in_obstruction} {
      error "unexpected line in the abstract's obstructions: $line"
    }
    lappend lines $line
  }
  close $input
  set output [open $file w]
  puts -nonewline $output [join $lines "\n"]
  close $output
  file delete $file.raw
}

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
#
# A keep-out that the block leaves to the chip stays open: a hard
# placement blockage whose box the block also obstructs on a layer is cut
# out of that layer's obstruction and out of the cell layers (implants),
# and the rest of the die stays closed.
proc keepout_boxes {block} {
  set boxes [dict create]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set routed 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $corners} {
        dict lappend boxes [[$shape getTechLayer] getName] $corners
        set routed 1
      }
    }
    if {$routed} {
      dict lappend boxes "" $corners
    }
  }
  return $boxes
}

# The die less the given boxes, as rectangles row by row
proc die_without {die holes} {
  lassign $die x_min y_min x_max y_max
  set xs [list $x_min $x_max]
  set ys [list $y_min $y_max]
  foreach hole $holes {
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    lappend xs $hole_x1 $hole_x2
    lappend ys $hole_y1 $hole_y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set start ""
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      set open 0
      foreach hole $holes {
        lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
        if {$left >= $hole_x1 && $right <= $hole_x2 && $bottom >= $hole_y1 && $top <= $hole_y2} {
          set open 1
        }
      }
      if {!$open && $start eq ""} {
        set start $left
      } elseif {$open && $start ne ""} {
        lappend rects [list $start $bottom $left $top]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend rects [list $start $bottom [lindex $xs end] $top]
    }
  }
  return $rects
}

proc write_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file.raw
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set keepouts [keepout_boxes $block]
  dict for {layer boxes} $keepouts {
    puts "abstract: [expr {$layer eq "" ? "cell layers" : $layer}] left open over [llength $boxes] keep-out box(es)"
  }

  set input [open $file.raw]
  set lines {}
  set in_obstruction 0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set type [[[ord::get_db_tech] findLayer $layer] getType]
      set key [expr {$type in {ROUTING CUT} ? $layer : ""}]
      set holes [expr {[dict exists $keepouts $key] ? [dict get $keepouts $key] : {}}]
      lappend lines $line
      foreach rect [die_without $die_box $holes] {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {microns $value}]]
      }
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

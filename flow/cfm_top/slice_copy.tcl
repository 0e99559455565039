# ======================================================================
# slice_copy.tcl
# Routing copy of the slice abstract
# ======================================================================

# The global router also closes the layer above a macro's obstruction, so
# the slice's M6 obstruction would leave no M7 over any slice for the
# spine. The top reads a copy of the abstract without it and blocks M6
# over each slice in its own database instead. The final database takes
# the obstruction back into the slice's master, so that it holds the
# abstract as written.
proc lef_obstructions {source layer} {
  set rects {}
  set in_obstruction 0
  set on_layer 0
  set file [open $source]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set on_layer [expr {$name eq $layer}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set on_layer 0
    } elseif {$on_layer && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend rects [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  if {![llength $rects]} {
    error "$source has no $layer obstruction"
  }
  return $rects
}

proc routing_view {source target layer} {
  set kept {}
  set in_obstruction 0
  set dropping 0
  set file [open $source]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set dropping [expr {$name eq $layer}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  close $file
  set file [open $target w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return [lef_obstructions $source $layer]
}

proc restore_obstructions {master_name source layer} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set tech_layer [[$db getTech] findLayer $layer]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set before [llength [$master getObstructions]]
  foreach rect [lef_obstructions $source $layer] {
    lassign $rect x1 y1 x2 y2
    odb::dbBox_create $master $tech_layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  puts "$master_name: $layer obstructions restored, [llength [$master getObstructions]] from $before"
}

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
# Each line of a LEF file with the obstruction layer it lies in, or an
# empty name outside the obstructions
proc obstruction_lines {source} {
  set lines {}
  set in_obstruction 0
  set layer ""
  set file [open $source]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set layer ""
    }
    lappend lines [list $line $layer]
  }
  close $file
  return $lines
}

proc lef_obstructions {source layer} {
  set rects {}
  foreach entry [obstruction_lines $source] {
    lassign $entry line on_layer
    if {$on_layer eq $layer && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend rects [list $x1 $y1 $x2 $y2]
    }
  }
  if {![llength $rects]} {
    error "$source has no $layer obstruction"
  }
  return $rects
}

proc routing_view {source target layer} {
  set kept {}
  foreach entry [obstruction_lines $source] {
    lassign $entry line on_layer
    if {$on_layer ne $layer} {
      lappend kept $line
    }
  }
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

# ======================================================================
# strips.tcl
# Return and output stages held in their strips
# ======================================================================

# Each slice's return stage stands in the south band under its column,
# so that the north slices' buses drop over the south slices and run
# along the band. The south slices' stages take the band's top row, by
# their pins, and the north slices' the row below, so that the two
# stages of a column do not share one strip (181 registers in one
# 10 um tile of the shared strip in the third pass). The output register
# stands at the east end of the band, by the out_* pins. The placer's
# regions diverged here (GPL-0304), so the stages' registers are spread
# over their strips after global placement and held there while the
# rest is placed again around them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_boxes {}
foreach name [instances_of cfm_slice] {
  lappend slice_boxes [[$block findInst $name] getBBox]
}
set south_row [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set band_top [expr {$south_row - round($channel * $dbu)}]
set row_depth [expr {round($return_depth * $dbu)}]

set strips {}
foreach name [instances_of cfm_slice] box $slice_boxes {
  regexp {(\d+)$} $name -> index
  set row [expr {[$box yMin] > $south_row}]
  lappend strips "^u_return_$index\\." \
    [list [$box xMin] [expr {$band_top - ($row + 1) * $row_depth}] [$box xMax] [expr {$band_top - $row * $row_depth}]] 6
}
# The spill queue's stage and the command register stand under the
# channel between the columns, below the return stages, where the
# spill path turns east and the commands fan out to the four slices
set west_right [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMax}]]
set east_left [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMin}]]
set centre [expr {($west_right + $east_left) / 2}]
set half [expr {round($middle_width * $dbu / 2)}]
set middle_box [list [expr {$centre - $half}] [expr {$band_top - 3 * $row_depth}] \
  [expr {$centre + $half}] [expr {$band_top - 2 * $row_depth}]]
if {[lindex $middle_box 1] < [$core yMin]} {
  error "the band holds no third row of [format %.1f $return_depth] um for the spill stage"
}
lappend strips {^u_spill_stage\.} $middle_box 2 {^u_command\.} $middle_box 2

# The spill queue fills from the ingress in the west column and is read
# by the spill stage, so it takes the band's lowest rows between the
# context table and the spill stage. Left to the placer, its entries
# spread from x 256 to 460 um and up into the east column, with their
# gated clock trees as wide (fourth pass record).
set context_box [[$block findInst [lindex [instances_of fakeram_256x64] 0]] getBBox]
set halo [expr {round($macro_halo * $dbu)}]
lappend strips {^u_ingress\.u_spill\.} \
  [list [expr {[$context_box xMax] + $halo}] [$core yMin] [lindex $middle_box 0] [expr {$band_top - 2 * $row_depth}]] 8

# Each ingress bank feeds the inputs of one column's slices, which stand
# in the west part of a slice's south edge, so the bank takes that part
# of the south slice's row
set input_left inf
set input_right -inf
foreach mterm [[[$block findInst [lindex [instances_of cfm_slice] 0]] getMaster] getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  set input_left [expr {min($input_left, [$box xMin])}]
  set input_right [expr {max($input_right, [$box xMax])}]
}
foreach name [instances_of cfm_slice] box $slice_boxes {
  if {[$box yMin] > $south_row} continue
  regexp {(\d+)$} $name -> index
  set pattern [format {^u_ingress\.g_bank\\?\[%d\\?\]\.} [expr {$index % 2}]]
  lappend strips $pattern \
    [list [expr {[$box xMin] + $input_left}] [expr {$band_top - $row_depth}] [expr {[$box xMin] + $input_right}] $band_top] 2
}
lappend strips {^u_out\.} \
  [list [expr {[$core xMax] - round($output_width * $dbu)}] [$core yMin] [$core xMax] $band_top] 6

# A stage's logic carries no module name in the flat netlist, so a
# stage also takes every cell whose outputs feed only the stage or the
# slices' pins, and every cell fed only by the stage, found from its
# registers' pins up to a depth: six cells for the return and output
# stages, eight for the spill queue, whose read select is that deep with
# its buffers, and two for the spill stage, the command register and the
# ingress banks, whose deeper cones are the command path's and the
# ingress's own logic, which stay where they are
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TIE)} [$master getName]]}]
}

proc stage_cone {members depth} {
  set inside {}
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set frontier $members
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set candidates {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          if {![dict exists $inside [$cell getName]] && ![is_boundary $cell]} {
            dict set candidates [$cell getName] $cell
          }
        }
      }
    }
    set frontier {}
    dict for {name cell} $candidates {
      set private 1
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} {
          set private 0
        }
        foreach load [[$output getNet] getITerms] {
          set reader [$load getInst]
          if {![$load isOutputSignal] && ![dict exists $inside [$reader getName]]
              && ![[$reader getMaster] isBlock]} {
            set private 0
          }
        }
      }
      if {$private} {
        dict set inside $name 1
        lappend frontier $cell
      }
    }
  }
  # Forwards, the cells whose every input comes from the stage, such as
  # a queue's read select. Left out, the spill queue's read select stayed
  # where the first placement had put it, up to 300 um from the queue,
  # and its wires took 7,498 repair buffers (fifth pass record).
  set frontier [lmap name [dict keys $inside] {[ord::get_db_block] findInst $name}]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set added {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isOutputSignal] || [dict exists $inside [$cell getName]] || [is_boundary $cell]} continue
          set fed 1
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach driver [[$input getNet] getITerms] {
              if {[$driver isOutputSignal] && ![dict exists $inside [[$driver getInst] getName]]} {
                set fed 0
              }
            }
            if {[llength [[$input getNet] getBTerms]]} {
              set fed 0
            }
          }
          if {$fed} {
            dict set inside [$cell getName] 1
            lappend added $cell
          }
        }
      }
    }
    set frontier $added
  }

  # Forwards, the cells that carry the stage's outputs to the slices' pins
  set frontier [lmap name [dict keys $inside] {[ord::get_db_block] findInst $name}]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set added {}
    foreach inst $frontier {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isOutputSignal] || [dict exists $inside [$cell getName]] || [is_boundary $cell]} continue
          set to_slices 1
          foreach cell_output [$cell getITerms] {
            if {![$cell_output isOutputSignal] || [$cell_output getNet] eq "NULL"} continue
            if {[llength [[$cell_output getNet] getBTerms]]} {
              set to_slices 0
            }
            foreach reader [[$cell_output getNet] getITerms] {
              if {![$reader isOutputSignal] && ![[[$reader getInst] getMaster] isBlock]} {
                set to_slices 0
              }
            }
          }
          if {$to_slices} {
            dict set inside [$cell getName] 1
            lappend added $cell
          }
        }
      }
    }
    set frontier $added
  }
  return [lmap name [dict keys $inside] {[ord::get_db_block] findInst $name}]
}

# Members keep their order in x and in y, and are spread evenly over the
# strip by their ranks. A linear map from the members' extent let a few
# far members squeeze the rest against one edge: the output stage stood
# in 14 um of its 24 um strip, at up to 97% cell density in 10 um tiles
# (third pass).
proc ranks {values} {
  set rank [lrepeat [llength $values] 0]
  set next 0
  foreach index [lsort -real -indices $values] {
    lset rank $index $next
    incr next
  }
  return $rank
}

set held {}
foreach {pattern box depth} $strips {
  lassign $box x1 y1 x2 y2
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no instance matches $pattern"
  }
  set registers [llength $members]
  # A cell between two strips stays with the first that took it
  set members [lmap inst [stage_cone $members $depth] {
    expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst}
  }]
  set count [llength $members]
  set rank_x [ranks [lmap inst $members {lindex [$inst getLocation] 0}]]
  set rank_y [ranks [lmap inst $members {lindex [$inst getLocation] 1}]]
  set area 0.0
  foreach inst $members along $rank_x across $rank_y {
    set master [$inst getMaster]
    set new_x [expr {$x1 + round(($along + 0.5) / $count * ($x2 - $x1 - [$master getWidth]))}]
    set new_y [expr {$y1 + round(($across + 0.5) / $count * ($y2 - $y1 - [$master getHeight]))}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "strip %s: %d named instances and %d cells of their logic, %.1f%% of %.1f x %.1f um" \
    $pattern $registers [expr {$count - $registers}] [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}] \
    [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
}

global_placement -incremental -density $place_density -routability_driven -timing_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

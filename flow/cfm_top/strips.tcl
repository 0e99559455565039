# ======================================================================
# strips.tcl
# Return and output stages held in their strips
# ======================================================================

# Each slice's return stage stands in the south band under its column,
# so that the north slices' buses drop over the south slices and run
# along the band. The output register stands at the east end of the
# band, by the out_* pins. The placer's regions diverged here (GPL-0304),
# so the stages' registers are spread over their strips after global
# placement and held there while the rest is placed again around them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_boxes {}
foreach name [instances_of cfm_slice] {
  lappend slice_boxes [[$block findInst $name] getBBox]
}
set band_top [expr {[tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]] - round($channel * $dbu)}]

set strips {}
foreach name [instances_of cfm_slice] box $slice_boxes {
  regexp {(\d+)$} $name -> index
  lappend strips "^u_return_$index\\." \
    [list [$box xMin] [expr {$band_top - round($return_depth * $dbu)}] [$box xMax] $band_top] 6
}
# The spill queue's stage and the command register stand under the
# channel between the columns, below the return stages, where the
# spill path turns east and the commands fan out to the four slices
set west_right [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMax}]]
set east_left [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMin}]]
set centre [expr {($west_right + $east_left) / 2}]
set half [expr {round($middle_width * $dbu / 2)}]
set middle_box [list [expr {$centre - $half}] [expr {$band_top - round(2 * $return_depth * $dbu)}] \
  [expr {$centre + $half}] [expr {$band_top - round($return_depth * $dbu)}]]
lappend strips {^u_spill_stage\.} $middle_box 2 {^u_command\.} $middle_box 2
lappend strips {^u_out\.} \
  [list [expr {[$core xMax] - round($output_width * $dbu)}] [$core yMin] [$core xMax] $band_top] 6

# A stage's logic carries no module name in the flat netlist, so a
# stage also takes every cell whose outputs feed only the stage or the
# slices' pins, found from its registers' pins up to a depth: six cells
# for the return and output stages, two for the spill stage and the
# command register, whose deeper cones are the spill queue's read select
# and the command path's own logic, which stay where they are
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

# Members keep their order in x and y, squeezed into the strip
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
  set members [stage_cone $members $depth]
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low_x)}]
  set low_y [tcl::mathfunc::min {*}$ys]
  set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low_y)}]
  foreach inst $members x $xs y $ys {
    set master [$inst getMaster]
    set new_x [expr {$x1 + round(double($x - $low_x) / $span_x * ($x2 - $x1 - [$master getWidth]))}]
    set new_y [expr {$y1 + round(double($y - $low_y) / $span_y * ($y2 - $y1 - [$master getHeight]))}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts "strip $pattern: $registers named instances and [expr {[llength $members] - $registers}] cells of their logic"
}

global_placement -incremental -density $place_density -routability_driven -timing_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

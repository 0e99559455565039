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
    [list [$box xMin] [expr {$band_top - round($return_depth * $dbu)}] [$box xMax] $band_top]
}
lappend strips {^u_out\.} \
  [list [expr {[$core xMax] - round($output_width * $dbu)}] [$core yMin] [$core xMax] $band_top]

# Members keep their order in x and y, squeezed into the strip
set held {}
foreach {pattern box} $strips {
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
  puts "strip $pattern: [llength $members] instances"
}

global_placement -incremental -density $place_density -routability_driven -timing_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ======================================================================
# place.tcl
# Fanout trees, electrical repair and detailed placement
# ======================================================================

source flow/common/open.tcl
source flow/common/fanout.tcl
open_stage 5_1_global
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Fanout trees
foreach net [high_fanout_nets $tree_threshold] {
  set loads [$net getITermCount]
  set levels [buffer_tree $net $tree_buffer $tree_fanout]
  puts "[$net getName]: $loads pins, $levels levels of buffers"
}

# Port buffers
# Every port of a hardened level meets a buffer by its pin, so the
# parent's wire sees one known load or driver.
if {[info exists port_input_buffer]} {
  buffer_ports -inputs -buffer_cell $port_input_buffer
  buffer_ports -outputs -buffer_cell $port_output_buffer
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $port_unbuffered} continue
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] ports still meet logic without a buffer: [lrange $bare 0 9]"
  }
}

# Clock gates at their registers
# The placer leaves a clock gate where its enable logic pulls it, up to
# 150 um from the registers it clocks, and a queue entry's registers
# spread over most of the block's width with the bit columns. A gate
# whose registers span more than gate_reach in either direction is
# cloned, one copy for each part of a grid over its registers, and every
# gate goes to its registers' centroid; legalization finds it a site.
proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  return $points
}

proc centre_gate {inst points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / [llength $points] - [$master getWidth] / 2)}] \
    [expr {round($sum_y / [llength $points] - [$master getHeight] / 2)}]
}

proc split_points {points columns rows} {
  set parts {}
  set by_x [lsort -integer -index 0 $points]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  for {set first 0} {$first < [llength $by_x]} {incr first $per_column} {
    set column [lsort -integer -index 1 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    set per_row [expr {int(ceil(double([llength $column]) / $rows))}]
    for {set start 0} {$start < [llength $column]} {incr start $per_row} {
      lappend parts [lrange $column $start [expr {$start + $per_row - 1}]]
    }
  }
  return $parts
}

set reach [expr {round($gate_reach * [$block getDbUnitsPerMicron])}]
set gates 0
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set points [sink_points $net]
  if {![llength $points]} continue
  incr gates
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set columns [expr {max(1, int(ceil(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $reach)))}]
  set rows [expr {max(1, int(ceil(double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $reach)))}]
  set parts [split_points $points $columns $rows]
  centre_gate $inst [lindex $parts 0]
  set copy 0
  foreach part [lrange $parts 1 end] {
    incr copy
    set clone [odb::dbInst_create $block $master [$inst getName]_clone_$copy]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_clone_$copy]
    [$clone findITerm GCLK] connect $clone_net
    foreach point $part {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    centre_gate $clone $part
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
puts "clock gates at their registers: $gates, $clones clones added"

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# The placed design must be fully constrained, with every supply pin on
# the grid, before it is saved. Asynchronous inputs carry a maximum delay
# instead of an input delay, so that check is left to sign-off.
global_connect
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [sta::redirect_string_end]
if {$problems ne ""} {
  error "timing setup is incomplete:\n$problems"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
}

write_db $build/5_place.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/5_place_setup.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $build/5_place_registers.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $build/5_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_drv.rpt

set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap
  } else {
    dict incr counts $vt
  }
}
puts "cells by threshold (taps and macros apart): $counts"


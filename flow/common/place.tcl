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


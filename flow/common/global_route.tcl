# ======================================================================
# global_route.tcl
# Global route, antenna repair and repair on routed parasitics
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
source flow/common/reports.tcl
open_stage 6_cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route must end without overflow, and a congested one stops the
# stage here, unless the level's settings let a first pass go on to
# detailed routing with its overflow reported.
set congestion_options [list -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/7_1_congestion.rpt]
if {$allow_congestion} {
  lappend congestion_options -allow_congestion
}
global_route {*}$congestion_options -verbose

# Repair on global-route parasitics, only where a slack is under its
# margin, since a setup repair with nothing to do has crashed here. The kit has
# no antenna diode, so antennas are left to the router and checked after
# it.
estimate_parasitics -global_routing
global_route -start_incremental
# A level whose chains were joined again after the tree repairs slew and
# wire length here, with every clock net held, and with a margin under
# the slew limit for the gap between these estimates and the extracted
# wires. It cannot do so in the tree's own session: there, after the
# stitching had removed the old hops' buffers, repair_design stopped with
# signal 11 on a removed cell's pin.
if {[info exists groute_slew_margin]} {
  source flow/common/clock_nets.tcl
  set held [clock_network_nets]
  foreach net $held {
    $net setDoNotTouch 1
  }
  repair_design -slew_margin $groute_slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}
set repair_setup [expr {![info exists groute_setup_repair] || $groute_setup_repair}]
set setup_options [expr {[info exists groute_setup_options] ? $groute_setup_options : {}}]
if {$repair_setup && [sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
}
set repair_hold [expr {![info exists groute_hold_repair] || $groute_hold_repair}]
if {$repair_hold && [sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  unset_dont_use $hold_buffers
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_1_congestion_incremental.rpt
check_placement -verbose

write_db $build/7_1_global_route.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
stage_reports 7_1_global_route

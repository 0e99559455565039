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

# The route must end without overflow; a congested one stops the stage
# here rather than in detailed routing.
global_route -congestion_iterations 100 -congestion_report_file $build/7_1_congestion.rpt

estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The platform bars the delay cells with the other weak cells, but
# they fix hold at a fraction of the buffers' area.
unset_dont_use $hold_buffers
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_1_congestion_incremental.rpt
check_placement -verbose

write_db $build/7_1_global_route.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
stage_reports 7_1_global_route

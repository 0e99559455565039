# ======================================================================
# detail_route.tcl
# Detailed routing on the global route's guides
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
open_stage 7_1_global_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Detailed routing is most of a level's run time and scales with
# threads, so it runs on twelve; the count is pinned so that a run repeats
set_thread_count 12

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_iterations -output_drc $build/7_route_drc.rpt -verbose 1

# Antennas that the router left
check_antennas -report_file $build/7_route_antenna.rpt

write_db $build/7_route.odb

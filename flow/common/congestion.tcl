# ======================================================================
# congestion.tcl
# Global-route congestion of the placed design
# ======================================================================

# A report only: the route is not kept. The overflow passes are capped,
# since each takes minutes at this size.
source flow/common/open.tcl
open_stage 5_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $build/5_place_congestion.rpt

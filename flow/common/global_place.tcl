# ======================================================================
# global_place.tcl
# Global placement and scan stitching by location
# ======================================================================

source flow/common/open.tcl
open_stage 4_scan
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -routability_driven -timing_driven

# Scan chains, stitched by location
source flow/$level/stitch.tcl

write_db $build/5_1_global.odb

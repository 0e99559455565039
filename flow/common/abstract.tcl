# ======================================================================
# abstract.tcl
# Placed block abstract and slow timing view
# ======================================================================

# No clock driver in the views
set views 1

source flow/common/open.tcl
open_stage 5_place

# The view is written with the clock ideal and parasitics estimated from
# placement, so the top takes it as an estimate until the block is routed.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_timing_model -library_name ${design}_slow $build/${design}_slow.lib

# ======================================================================
# abstract.tcl
# Placed block abstract and slow timing view
# ======================================================================

# No clock driver in the views
set views 1

source flow/common/open.tcl
source flow/common/abstract_lef.tcl
open_stage 5_place

# Each corner's view is written in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output. The
# views have the clock ideal and parasitics estimated from placement, so
# the top takes them as estimates until the block is routed.
set role [dict get {SS slow TT typical FF fast} $corner]
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract $build/$design.lef
}
write_timing_model -library_name ${design}_$role $build/${design}_$role.lib

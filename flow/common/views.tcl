# ======================================================================
# views.tcl
# Routed block abstract and timing view at one corner
# ======================================================================

# No clock driver in the views
set views 1

source flow/common/open.tcl
set corners_loaded [list $corner]
source flow/common/corners.tcl
open_stage 8_final

# Each corner's view is written in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output. The
# clocks are propagated, so the arcs hold the block's insertion delay.
set ::clock_tree_built 1
read_constraints
read_spef $build/8_final.spef

set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$role $build/views/${design}_$role.lib
report_clock_latency -digits 1

# ======================================================================
# views.tcl
# Block abstract and timing view at one corner
# ======================================================================

# No clock driver in the views
set views 1

source flow/common/open.tcl
source flow/common/abstract_lef.tcl
set corners_loaded [list $corner]
source flow/common/corners.tcl

# The routed views come from the final database and its extracted
# parasitics. Views of the clock tree stage, with placement parasitics,
# let the top's tree and routing start before the block is routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_final"}]
set folder [dict get {8_final views 6_cts cts_views} $stage]
open_stage $stage

# Each corner's view is written in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output. The
# clocks are propagated, so the arcs hold the block's insertion delay.
set ::clock_tree_built 1
read_constraints
if {$stage eq "8_final"} {
  read_spef $build/8_final.spef
} else {
  estimate_parasitics -placement
}

set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build/$folder
if {$corner eq "SS"} {
  write_abstract $build/$folder/$design.lef
}
write_timing_model -library_name ${design}_$role $build/$folder/${design}_$role.lib
source flow/common/min_view.tcl
write_min_view $build/$folder/${design}_$role.lib $build/$folder/${design}_${role}_min.lib
report_clock_latency -digits 1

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

open_stage 8_final
set folder views

# Each corner's view is written in a session of its own, since with
# several corners loaded every view takes the slow clock-to-output. The
# clocks are propagated, so the arcs hold the block's insertion delay.
set ::clock_tree_built 1
read_constraints
read_spef $build/8_final.spef

set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build/$folder
if {$corner eq "SS"} {
  write_abstract $build/$folder/$design.lef
}

# Mean register clock arrival, which the level above balances against
if {$corner eq "SS"} {
  set file [open $build/$folder/${design}_insertion.txt w]
  puts $file [format %.1f [mean_clock_arrival clk SS]]
  close $file
}

source flow/common/min_view.tcl
set gaps [output_path_gaps]
write_timing_model -library_name ${design}_$role $build/$folder/${design}_$role.lib
limit_input_slew $build/$folder/${design}_$role.lib [kit_slew_limit $corner]
write_min_view $build/$folder/${design}_$role.lib $build/$folder/${design}_${role}_min.lib $gaps
report_clock_latency -digits 1

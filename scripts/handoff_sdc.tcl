# ======================================================================
# handoff_sdc.tcl
# Self-contained SDC of one mode from the final database
# ======================================================================

# The mode files source the clock, port and crossing files and compute
# reference pins from the routed clock tree, so each mode is read on the
# final database with its parasitics, in a session of its own, and
# written back out as plain SDC.
source flow/common/open.tcl
set corners_loaded [list $corner]
source flow/common/corners.tcl
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set mode_name $::env(MODE)
set out $::env(SDC_OUT)

read_libraries
read_db $build/8_final.odb
read_spef $build/8_final.spef

set ::clock_tree_built 1
set flow_sdc constraints/$level/$mode_name.sdc
read_constraints

# Times and loads stay in the kit's Liberty units, which the file states
write_sdc -no_timestamp -digits 4 $out.raw
set raw [open $out.raw]
set body [read $raw]
close $raw
set sdc [open $out.new w]
puts $sdc "# $design, mode $mode_name, written by scripts/handoff_sdc.tcl from constraints/$level/$mode_name.sdc"
puts $sdc "# on the final database with its extracted parasitics"
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $body
close $sdc
file delete $out.raw
file rename -force $out.new $out

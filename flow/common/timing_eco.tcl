# ======================================================================
# timing_eco.tcl
# Timing and electrical ECO on the routed database
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
source flow/$level/eco.tcl
source flow/common/reports.tcl
open_stage 7_2_eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed parasitics, one extraction read for each corner
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/$name.spef
  }
}

proc eco_summary {label} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "timing_eco: $label: setup $setup ps, hold $hold ps, [sta::max_slew_violation_count] slew violations"
}

# extract_parasitics drops the router's patch wires, so a level without
# the ECO writes its database before the extraction (the twelfth pass's
# top, written after it, lost 8 M2 wires in the GDS and read 33,742
# minimum-area markers at sign-off)
if {!$eco_timing} {
  write_db $build/7_3_timing.odb
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics 7_3_timing_start
eco_summary before

# The stage's script is not sourced, so a level without the ECO ends
# the session here
if {!$eco_timing} {
  exit 0
}

# Masters and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# A port that meets logic directly gets a buffer beside its pin
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[lsearch -exact $eco_unbuffered_ports [$bterm getName]] >= 0} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp $eco_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  lassign [pin_centre $bterm] x y
  set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]])}]
  set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]])}]
  set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $eco_output_buffer : $eco_input_buffer}]
  insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name eco_port_[incr port_buffers]
}
puts "timing_eco: $port_buffers port buffers"

# ----------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------

# A register far from its leaf's driver gets a buffer of its own beside
# it, so that its clock pin sees the buffer's edge and not the wire's.
set clock_buffers_added 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $eco_clock_slew} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  incr clock_buffers_added
  insert_buffer -buffer_cell $eco_clock_buffer -load_pins [list $pin] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name eco_clock_$clock_buffers_added -net_name eco_clock_net_$clock_buffers_added
}
puts "timing_eco: $clock_buffers_added register clock buffers"

# ----------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------

# A margin under the slew limit covers the gap between this extraction
# and sign-off's
if {[info exists eco_slew_margin]} {
  repair_design -slew_margin $eco_slew_margin
} else {
  repair_design
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
unset_dont_use $hold_buffers
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_share

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------

# Every net at a new, resized or moved cell loses its wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "timing_eco: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $build/7_3_timing_congestion.rpt

# The router's pass over a routed database read 2,934,108 violations on
# the eleventh pass's slice with 10 nets rerouted, so a level may take the
# wires off every net and route it again on the guides
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "timing_eco: wires taken off $cleared nets"
}

# Threads pinned so that a run repeats; four keep the reroute's memory
# small enough to run beside the other level's detailed route
set_thread_count [expr {[info exists eco_route_threads] ? $eco_route_threads : 4}]
detailed_route -droute_end_iter $route_iterations -output_drc $build/7_3_timing_drc.rpt -verbose 1
check_antennas -report_file $build/7_3_timing_antenna.rpt

write_db $build/7_3_timing.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

read_routed_parasitics 7_3_timing_end
eco_summary after
stage_reports 7_3_timing

# ======================================================================
# repair_eco.tcl
# Second timing ECO on the first one's extraction
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
if {[file exists flow/$level/repair.tcl]} {
  source flow/$level/repair.tcl
}
source flow/common/reports.tcl
open_stage 7_3_timing
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# A level without this round keeps the first ECO's database as it is,
# written before any extraction, which would drop the router's patches
if {![info exists repair_eco] || !$repair_eco} {
  write_db $build/7_4_repair.odb
  exit 0
}
set_routing_layers -signal $signal_layers -clock $clock_layers

proc repair_summary {label} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "repair_eco: $label: setup $setup ps, hold $hold ps, [sta::max_slew_violation_count] slew violations"
}

# The first ECO's repairs read the extraction alone, so every net that
# they made or changed was timed with no wire at all, and its buffers
# came out far from their loads. Placement estimates are therefore the
# source here for each net that a repair changes, and every other net
# keeps the first ECO's extraction of this database.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/7_3_timing_end.spef
}
repair_summary before

# Masters and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew, setup and hold. A level may give this round a setup margin of
# its own (repair_setup_margin) and a list of repair_timing options, or
# else setup is repaired only where it fails, to the level's margin.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
if {[info exists repair_setup_margin]} {
  set margin $repair_setup_margin
  set threshold $repair_setup_margin
} else {
  set margin $setup_margin
  set threshold 0
}
if {![info exists repair_setup_options]} {
  set repair_setup_options {}
}
if {[sta::worst_slack_cmd max] < $threshold * 1e-12} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$repair_setup_options
}
unset_dont_use $hold_buffers
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_share
repair_summary repaired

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

# Reroute of the nets at new, resized or moved cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  puts "repair_eco: [$inst getName] [[$inst getMaster] getName]"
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
puts "repair_eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/7_4_repair_congestion.rpt

# The top's reroute of the touched nets alone stopped three times on
# DRT-1231, each time at the scan enable pin of another untouched net,
# so a level may take the wires off every net and route it on its guides
if {[info exists repair_reroute_all] && $repair_reroute_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "repair_eco: wires taken off $cleared nets"
}

# The router can stop early with DRT-1231 on a pin of an untouched net
# beside the edits. That net loses its wires too and the route starts
# again, as often as that happens.
set_thread_count $repair_route_threads
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $route_iterations -output_drc $build/7_4_repair_drc.rpt -verbose 1
  } error]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= $repair_route_attempts ||
      ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
    error $error
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "repair_eco: route attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] rerouted"
}
check_antennas -report_file $build/7_4_repair_antenna.rpt
write_db $build/7_4_repair.odb

# Reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_4_repair_end.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_4_repair_end.spef
}
repair_summary after
stage_reports 7_4_repair

# ======================================================================
# scan.tcl
# Scan flop replacement by odb
# ======================================================================

source flow/common/open.tcl
open_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# scan_replace crashes on this kit, so every DFFHQN flop becomes the SDFH
# flop of its drive and threshold here. Both store D and drive QN, so the
# function is unchanged. SI and SE stay open until the chains are stitched
# after global placement. The reset synchronizers and the TAP are built
# of DFFASRHQN flops and stay out of the chains.
# Registers on the clocks in unscanned_clocks (the TAP's) keep their
# plain flops.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]
      && [clock_root $inst] ni $unscanned_clocks} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# The kit's masters differ in their pins, so each flop is built anew
# under its own name on its own nets.
set replaced 0
foreach flop $flops {
  lassign $flop inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr replaced
}
global_connect
puts "replaced $replaced flops by scan flops"

set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    dict incr kept $name
  }
}
puts "flops left out of scan: $kept"

write_db $build/4_scan.odb

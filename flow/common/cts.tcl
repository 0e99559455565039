# ======================================================================
# cts.tcl
# Clock tree, macro clock pins and repair after the tree
# ======================================================================

source flow/common/open.tcl
source flow/common/corners.tcl
source flow/$level/routing.tcl
source flow/common/reports.tcl
open_stage 5_place
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would put SRAMs and slices on a macro tree of their
# own, balanced apart from the registers. Their clock pins are taken off
# and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$macro_clock_pin has no clock net"
  }
  lappend macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}

# Lockup latches off the tree
# A chain's lockup latch stands by the pin it serves, away from the leaf
# of the flop before it, so it is joined to the nearest register leaf of
# its clock once the tree is built.
set lockups {}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  lappend lockups [list $inst [clock_root $inst]]
  [$inst findITerm CLK] disconnect
}

# Gated branches keep as many levels as the free ones, so that their
# registers' arrivals stay close. A level's settings may set the tree's
# non-default rule (clock_ndr); otherwise the tree builder's own applies.
set ndr_args {}
if {[info exists clock_ndr]} {
  set ndr_args [list -apply_ndr $clock_ndr]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets {*}$ndr_args

# ----------------------------------------------------------------------
# Macro clock pins onto the tree
# ----------------------------------------------------------------------

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets of a clock's tree, from its root through the tree's buffers
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
      return 1
    }
  }
  return 0
}

# Nearest leaf net of the register tree, by its driver
proc nearest_leaf {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if {![drives_registers $net]} continue
    set location [driver_location $net]
    if {$location eq ""} continue
    lassign $location nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set moved 0
set block_pins {}
foreach entry $macro_clocks {
  lassign $entry inst root_name
  set iterm [$inst findITerm $macro_clock_pin]
  if {[[$inst getMaster] getName] in $blocks} {
    lappend block_pins [list $inst [$block findNet $root_name]]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf [tree_nets [$block findNet $root_name]] $x $y]
  if {$leaf eq ""} {
    error "no register leaf of $root_name for [$inst getName]"
  }
  $iterm connect $leaf
  incr moved
}
puts "SRAM clock pins joined to register leaves: $moved"

foreach entry $lockups {
  lassign $entry inst root
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set leaf [nearest_leaf [tree_nets [[$block findBTerm $root] getNet]] $x $y]
  if {$leaf eq ""} {
    error "no register leaf of $root for [$inst getName]"
  }
  [$inst findITerm CLK] connect $leaf
}
puts "lockup latches joined to register leaves: [llength $lockups]"

# Chains by leaf
# Consecutive flops on different leaves see the leaves' skew on a hop
# with no logic, and each such hop takes a delay cell. The chains are
# joined again with the flops of one leaf together, each chain keeping
# its length, so that most hops stay within a leaf.
if {[info exists restitch_after_tree] && $restitch_after_tree} {
  source flow/common/chains.tcl
  set lengths [dict values [block_chains $build/$design.chains]]
  set chains [restitch_by_leaf $scan_chains [expr {2 * $scan_chains}] $lengths]
  write_chains $build/$design.chains $chains
  set hops 0
  set crossing 0
  foreach items $chains {
    set previous ""
    foreach item $items {
      lassign $item kind inst
      if {$kind ne "flop"} continue
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne ""} {
        incr hops
        if {$leaf ne $previous} {
          incr crossing
        }
      }
      set previous $leaf
    }
  }
  puts "chains joined again by leaf: $crossing of $hops hops cross between leaves"
}

# Hardened blocks take their clock from a buffer by their pin, fed from
# the root through repeaters on the line between them, so that the branch
# arrives early by about the block's own insertion delay. Only these
# branches get repeaters, because buffering the tree's own nets again
# would upset its balance.
proc clock_buffer {name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::block_clock_buffer] $name]
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $block_pins {
  lassign $entry inst root
  set iterm [$inst findITerm $macro_clock_pin]
  set name [$inst getName]_clock
  lassign [$iterm getAvgXY] found x y
  lassign [driver_location $root] root_x root_y
  set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  set repeaters [expr {int(ceil($length / $block_repeater_distance)) - 1}]
  set input $root
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set repeater [clock_buffer ${name}_repeater_$index $input \
      [expr {$root_x + $share * ($x - $root_x)}] [expr {$root_y + $share * ($y - $root_y)}]]
    set input [odb::dbNet_create $block ${name}_repeater_net_$index]
    $input setSigType CLOCK
    [$repeater findITerm Y] connect $input
  }
  set buffer [clock_buffer ${name}_buffer $input $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s buffer fed from %s through %d repeaters over %.0f um" $name [$root getName] $repeaters $length]
}

# A level with hardened blocks may join lockup latches to a block's
# clock pin net (lockups.tcl of the level)
if {[file exists flow/$design/lockups.tcl]} {
  source flow/$design/lockups.tcl
}
global_connect

# ----------------------------------------------------------------------
# Block branches
# ----------------------------------------------------------------------

# A block's clock pin should lead the registers' mean arrival by the
# block's own insertion delay. The branches from the root differ in
# length by up to 100 ps, so each early one takes clock buffers ahead of
# its pin buffer until it reaches that target at the slow corner.
proc block_arrival {inst} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$inst getName]/$::macro_clock_pin]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk SS]} {
    error "no clock arrival at [$inst getName]/$::macro_clock_pin"
  }
  return [sta::time_sta_ui [dict get $times clk SS]]
}

if {[llength $block_pins]} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement

  set target [expr {[mean_clock_arrival clk SS] - $block_insertion}]
  foreach entry $block_pins {
    lassign $entry inst root
    set name [$inst getName]_clock
    set pin_buffer [$block findInst ${name}_buffer]
    lassign [[$pin_buffer findITerm A] getAvgXY] found x y
    set arrival [block_arrival $inst]
    set added 0
    while {$arrival < $target - $block_tolerance && $added < 24} {
      set input [[$pin_buffer findITerm A] getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $block_delay_buffer] ${name}_delay_$added]
      set net [odb::dbNet_create $block ${name}_delay_net_$added]
      $net setSigType CLOCK
      [$pin_buffer findITerm A] disconnect
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      [$pin_buffer findITerm A] connect $net
      $delay setLocation [expr {int($x)}] [expr {int($y)}]
      $delay setPlacementStatus PLACED
      incr added
      estimate_parasitics -placement
      set arrival [block_arrival $inst]
    }
    puts [format "%s: clock pin at %.1f ps against %.1f, %d delay buffers" [$inst getName] $arrival $target $added]
  }
  global_connect
}

# ----------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# SDC measures once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement

# A level whose tree moved clock gates and tree buffers away from their
# drivers repairs slew and long wires again before timing. The repair
# would buffer the tree's own nets too and upset its balance, so every
# clock net is held while it runs.
source flow/common/clock_nets.tcl
if {[info exists repair_after_tree] && $repair_after_tree} {
  set held [clock_network_nets]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "clock nets held during repair: [llength $held]"
  estimate_parasitics -placement
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  detailed_placement
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The platform bars the delay cells with the other weak cells, but
# they fix hold at a fraction of the buffers' area.
unset_dont_use $hold_buffers
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
stage_reports 6_cts

# The registers' mean clock arrival, which the top's early branch to
# this block offsets
foreach corner $corners {
  puts "mean clock arrival at $corner: [mean_clock_arrival clk $corner]"
}

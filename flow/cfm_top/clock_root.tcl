# ======================================================================
# clock_root.tcl
# Clock root buffer by the clk pin
# ======================================================================

# Sourced by the clock tree stage once the blocks' branches stand. The
# tree builder leaves its root buffer 120 um from the clk pin, and the
# port's own net runs there and to the four slices' first repeaters on
# the port's driving cell, up to 362 ps of slew. The root buffer moves to
# the pin and drives the slices' branches as well, so the port net is a
# short stub with one load.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clkbuf_0_* [$inst getName]]} {
    set root_buffer $inst
  }
}
if {$root_buffer eq ""} {
  error "no root buffer of the tree on [$port_net getName]"
}
set root_net [[$root_buffer findITerm Y] getNet]

# Port loads onto the root buffer. Only the slices' branches stay on it
# later: the tree builder also hangs its delay chain to the register tree
# on the port, and that chain must go behind the tree delay with the rest
# of the registers. Left on the root in the seventh pass, it kept most
# registers ahead of the delayed part by the tree delay.
set block_prefixes [lmap entry $block_pins {string cat [[lindex $entry 0] getName] _clock_}]
set moved_loads 0
set branch_inputs {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq $root_buffer} continue
  $iterm disconnect
  $iterm connect $root_net
  set name [[$iterm getInst] getName]
  foreach prefix $block_prefixes {
    if {[string match $prefix* $name]} {
      lappend branch_inputs $iterm
    }
  }
  incr moved_loads
}
if {[llength $branch_inputs] != [llength $block_pins]} {
  error "[llength $branch_inputs] slice branches on the clock port for [llength $block_pins] slices"
}

# Buffer just inside the core above the pin
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set master [$root_buffer getMaster]
set root_x [expr {$pin_x - [$master getWidth] / 2}]
set root_y [expr {$pin_y + int($core_margin * $dbu) + [$master getHeight]}]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
puts [format "%s moved to the clk pin at (%.1f, %.1f) um, %d port loads moved onto %s, %d of them slice branches" \
  [$root_buffer getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  $moved_loads [$root_net getName] [llength $branch_inputs]]

# ----------------------------------------------------------------------
# Tree delay behind the root
# ----------------------------------------------------------------------

# A north slice's branch runs 300 to 350 um from the pin and reaches the
# slice's clock pin later than the registers' mean arrival less the
# slice's own insertion, by up to 89 ps on this floorplan. The register
# tree hangs behind a head buffer, and delay buffers go ahead of it until
# the latest slice arrives by that target. The early slices then take
# their own delay buffers in the tree stage.
proc latest_block_arrival {} {
  sta::worst_slack_cmd max
  set latest -1e30
  foreach entry $::block_pins {
    set inst [lindex $entry 0]
    set pin [sta::find_pin [$inst getName]/$::macro_clock_pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk SS]} {
      error "no clock arrival at [$inst getName]/$::macro_clock_pin"
    }
    set latest [expr {max($latest, [sta::time_sta_ui [dict get $times clk SS]])}]
  }
  return $latest
}

proc root_side_buffer {name master x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Head buffer for the register tree
set head [root_side_buffer clock_tree_head $block_clock_buffer $root_x [expr {$root_y + [$master getHeight]}]]
set head_net [odb::dbNet_create $block clock_tree_head_net]
$head_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $branch_inputs} continue
  $iterm disconnect
  $iterm connect $head_net
}
[$head findITerm A] connect $root_net
[$head findITerm Y] connect $head_net

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set latest [latest_block_arrival]
set target [expr {[mean_clock_arrival clk SS] - $block_insertion}]
puts [format "register tree behind its head buffer: latest slice clock pin at %.1f ps against %.1f" \
  $latest $target]
set tree_delays 0
while {$latest > $target + $block_tolerance && $tree_delays < 16} {
  set delay [root_side_buffer clock_tree_delay_$tree_delays $block_delay_buffer \
    $root_x [expr {$root_y + 2 * [$master getHeight]}]]
  set net [odb::dbNet_create $block clock_tree_delay_net_$tree_delays]
  $net setSigType CLOCK
  set input [[$head findITerm A] getNet]
  [$head findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  [$head findITerm A] connect $net
  incr tree_delays
  estimate_parasitics -placement
  set latest [latest_block_arrival]
  set target [expr {[mean_clock_arrival clk SS] - $block_insertion}]
}
puts [format "register tree behind %d delay buffers: latest slice clock pin at %.1f ps against %.1f" \
  $tree_delays $latest $target]

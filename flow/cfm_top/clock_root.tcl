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

# Port loads onto the root buffer
set moved_loads 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq $root_buffer} continue
  $iterm disconnect
  $iterm connect $root_net
  incr moved_loads
}

# Buffer just inside the core above the pin
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set master [$root_buffer getMaster]
set root_x [expr {$pin_x - [$master getWidth] / 2}]
set root_y [expr {$pin_y + int($core_margin * $dbu) + [$master getHeight]}]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
puts [format "%s moved to the clk pin at (%.1f, %.1f) um, %d port loads moved onto %s" \
  [$root_buffer getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  $moved_loads [$root_net getName]]

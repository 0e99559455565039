# ======================================================================
# lockups.tcl
# Lockup latches ahead of a block on the block's clock pin net
# ======================================================================

# Sourced by the clock tree stage once the blocks' clock pin buffers
# stand, with lockups, block_pins, block and dbu set there.

# A lockup latch ahead of a block stands by the block's scan_in pin. Where
# the block's clock pin buffer stands nearer to it than the register leaf
# it was joined to, the latch takes the block's pin net instead: a north
# slice's pins face the row channel, 160 um or more from the band's
# leaves, and that wire broke the clock slew limit on the latch and on the
# leaf's own registers. The block's branch leads the registers by the
# block's insertion delay, so the latch opens and closes that much early;
# it still closes long after the top flop before it launches and opens
# after the block's first flop has captured.
proc net_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && $input ne ""} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
proc distance_to {inst x y} {
  lassign [[$inst findITerm Y] getAvgXY] found bx by
  return [expr {abs($bx - $x) + abs($by - $y)}]
}
set latches_on_blocks 0
foreach entry $lockups {
  lassign $entry inst root
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  lassign [driver_location [$clock_pin getNet]] leaf_x leaf_y
  set best_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  set best ""
  foreach block_entry $block_pins {
    lassign $block_entry block_inst block_root
    if {[net_root $block_root] ne $root} continue
    set pin_buffer [$block findInst [$block_inst getName]_clock_buffer]
    set distance [distance_to $pin_buffer $x $y]
    if {$distance < $best_distance} {
      set best $pin_buffer
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $clock_pin connect [[$best findITerm Y] getNet]
    incr latches_on_blocks
    puts [format "%s joined to %s's net, %.0f um away" [$inst getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}
puts "lockup latches joined to a block's clock pin net: $latches_on_blocks"

# Clock root by the pin
source flow/cfm_top/clock_root.tcl

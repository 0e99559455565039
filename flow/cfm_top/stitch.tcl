# ======================================================================
# stitch.tcl
# Top scan chains through the slices by placement
# ======================================================================

source flow/cfm_top/strips.tcl
source flow/common/chains.tcl
set slice_chains [block_chains build/cfm_slice/cfm_slice.chains]

# Slices in placement order, the south row west to east and then the
# north row east to west
set slices {}
foreach name [instances_of cfm_slice] {
  set inst [$block findInst $name]
  lassign [unit_location [list $inst]] x y
  lappend slices [list $inst $x $y]
}
set slices [lsort -integer -index 1 $slices]
set slices [lsort -integer -index 2 $slices]
set south [lrange $slices 0 1]
set north [lreverse [lrange $slices 2 3]]

# Slice chains in that order, 6 to each of the first chains and 5 to the
# rest, in consecutive runs
set segments {}
foreach entry [concat $south $north] {
  dict for {chain length} $slice_chains {
    lappend segments [list [lindex $entry 0] $chain $length]
  }
}
set total_segments [llength $segments]
set runs {}
set start 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set count [expr {$total_segments / $scan_chains + ($index < $total_segments % $scan_chains)}]
  lappend runs [lrange $segments $start [expr {$start + $count - 1}]]
  incr start $count
}

# Top flops in placement order, AHB-Lite clock first and core clock
# after, so that only one chain crosses between the two and every chain
# enters its slices from a core-clock flop, whose tree reaches the
# lockup latch by the slice's pin
set units [serpentine [scan_units] [expr {2 * $scan_chains}]]
set by_clock {}
foreach unit $units {
  dict lappend by_clock [clock_root [lindex $unit 0]] $unit
}
set ordered {}
foreach clock [lsort -decreasing [dict keys $by_clock]] {
  lappend ordered {*}[dict get $by_clock $clock]
}
puts "top scan flops by clock: [dict map {clock list} $by_clock {llength $list}]"

# Top flops fill the chains with the fewest slice flops first, up to a
# common length. With too few top flops the longest chains keep none, and
# the balance check reports the spread.
set top_flops [llength [concat {*}$ordered]]
set insides {}
foreach run $runs {
  set inside 0
  foreach segment $run {
    incr inside [lindex $segment 2]
  }
  lappend insides $inside
}
set filled [lsort -integer $insides]
set level [lindex $filled 0]
set left $top_flops
for {set count 1} {$count <= [llength $filled]} {incr count} {
  set next [expr {$count < [llength $filled] ? [lindex $filled $count] : inf}]
  set level [expr {[lindex $filled $count-1] + 0.0}]
  set room [expr {$count * ($next - [lindex $filled $count-1])}]
  if {$left <= $room} {
    set level [expr {[lindex $filled $count-1] + double($left) / $count}]
    break
  }
  set left [expr {$left - $room}]
}
set sizes {}
foreach inside $insides {
  lappend sizes [expr {max(0.0, $level - $inside)}]
}
puts "slice flops by chain: $insides, top flops: $top_flops, common length [format %.0f $level]"
set groups [split_sizes $ordered $sizes]

# Top flops, a lockup latch where the clock changes and another ahead of
# the first slice, then the slice chains, whose own latches end them
set chains {}
set lengths {}
set index 0
foreach flops $groups run $runs {
  set items {}
  set clock ""
  foreach flop $flops {
    set root [clock_root $flop]
    if {$clock ne "" && $root ne $clock} {
      lappend items lockup
    }
    set clock $root
    lappend items [list flop $flop]
  }
  if {[llength $flops]} {
    lappend items lockup
  }
  set length [llength $flops]
  foreach segment $run {
    lassign $segment inst chain inner
    lappend items [list block $inst $chain]
    incr length $inner
  }
  stitch_chain $index $items $lockup_cell
  lappend chains $items
  lappend lengths $length
  incr index
}
write_chains $build/$design.chains $chains
puts "scan chains: $lengths"

# ======================================================================
# stitch.tcl
# Slice scan chains by placement
# ======================================================================

source flow/common/chains.tcl

# Two bands a chain, so each chain runs out and back along the block.
# Every chain ends in a lockup latch ahead of its scan_out.
set ordered [serpentine [scan_units] [expr {2 * $scan_chains}]]
set chains {}
set index 0
foreach flops [split_balanced $ordered $scan_chains] {
  set items {}
  foreach flop $flops {
    lappend items [list flop $flop]
  }
  lappend items lockup
  stitch_chain $index $items $lockup_cell
  lappend chains $items
  lappend lengths [llength $flops]
  incr index
}
write_chains $build/$design.chains $chains
puts "scan chains: $lengths"

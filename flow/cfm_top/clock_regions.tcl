# ======================================================================
# clock_regions.tcl
# Ungated registers under regional clock buffers
# ======================================================================

# The tree builder lays one H-tree over all the registers that hang on
# the clock port directly, centred on their bounding box. One register
# of the ingress placed in the row channel, 100 um above the band, moved
# that centre over the slices in the eighth pass, and the tree reached
# the east column's registers up to 200 ps after the gated registers.
# Each square of the given reach gets a clock buffer at its registers'
# centroid instead, like a clock gate at its registers, so that the
# builder balances them with the gates on the tree above and builds
# each square's own tree below.
proc clock_regions {port reach buffer} {
  set block [ord::get_db_block]
  set step [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set net [[$block findBTerm $port] getNet]
  set squares [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend squares [format "%03d %03d" [expr {$x / $step}] [expr {$y / $step}]] [list $x $y $iterm]
  }
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "no master $buffer"
  }
  set index 0
  set largest 0
  foreach key [lsort [dict keys $squares]] {
    set points [dict get $squares $key]
    set region [odb::dbInst_create $block $master clock_region_$index]
    set region_net [odb::dbNet_create $block clock_region_net_$index]
    $region_net setSigType CLOCK
    [$region findITerm A] connect $net
    [$region findITerm Y] connect $region_net
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $region_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    $region setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    $region setPlacementStatus PLACED
    set largest [expr {max($largest, $count)}]
    incr index
  }
  puts "ungated registers of $port under $index regional clock buffers, up to $largest each"
  return $index
}

# The step runs as the tree stage calls the tree builder, which this
# level wraps, and the new buffers are legalized before the tree.
rename clock_tree_synthesis clock_tree_synthesis_stock
proc clock_tree_synthesis {args} {
  clock_regions clk $::register_region_reach $::block_clock_buffer
  detailed_placement
  clock_tree_synthesis_stock {*}$args
}

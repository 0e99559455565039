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

# Gated registers in squares of their own
# The placement stage clones a clock gate whose registers span more than
# its reach into parts of equal count along x, and a part whose
# registers thin out at one end spans far more: in the ninth pass the
# ingress's e1 gate clone 3 held 78 registers over 207.7 um of the band,
# and the leaf that the tree builder gave its east end drove 105 um of
# wire to u_ingress.e1_header[5], at 144.3 ps of clock slew at TT. Each
# gate whose registers still span more than the reach is cloned again,
# one copy for each square of that side that holds its registers, and
# each copy stands at its square's centroid.
proc split_wide_gates {reach} {
  set block [ord::get_db_block]
  set step [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set squares [dict create]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      dict lappend squares [format "%03d %03d" [expr {$x / $step}] [expr {$y / $step}]] [list $x $y $iterm]
    }
    if {![llength $xs]} continue
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span_x <= $step && $span_y <= $step} continue
    incr split
    set keys [lsort [dict keys $squares]]
    set copy 0
    foreach key $keys {
      set points [dict get $squares $key]
      if {$copy == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master [$inst getName]_square_$copy]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set gate_net [odb::dbNet_create $block [$net getName]_square_$copy]
        [$gate findITerm GCLK] connect $gate_net
        foreach point $points {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $gate_net
        }
        incr copies
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      $gate setLocation [expr {round($sum_x / [llength $points] - [$master getWidth] / 2)}] \
        [expr {round($sum_y / [llength $points] - [$master getHeight] / 2)}]
      $gate setPlacementStatus PLACED
      incr copy
    }
  }
  puts "clock gates over [format %.1f $reach] um split by squares: $split, $copies copies added"
  return $copies
}

# The steps run as the tree stage calls the tree builder, which this
# level wraps, and the new buffers and gates are legalized before the
# tree.
rename clock_tree_synthesis clock_tree_synthesis_stock
proc clock_tree_synthesis {args} {
  split_wide_gates $::gate_reach
  clock_regions clk $::register_region_reach $::block_clock_buffer
  detailed_placement
  clock_tree_synthesis_stock {*}$args
}

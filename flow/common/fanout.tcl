# ======================================================================
# fanout.tcl
# Buffer trees on high-fanout signal nets
# ======================================================================

# The stock repair strings the loads of a net such as scan_en or a reset
# on one long chain of buffers, over 2 ns for 16,000 loads. Each such net
# gets a tree instead: its loads are grouped by location, a buffer drives
# each group from its centre, and the buffers are grouped again until the
# driver sees at most fanout loads.
proc buffer_tree {net master fanout} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set base [string map {[ _ ] _ . _ / _} [$net getName]]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $fanout} {
      return $level
    }

    # Strips across x, cut into groups along y
    set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {int(ceil(double([llength $loads]) / $strips))}]
    set by_x [lsort -integer -index 1 $loads]
    set index 0
    for {set start 0} {$start < [llength $by_x]} {incr start $per_strip} {
      set strip [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_strip - 1}]]]
      for {set first 0} {$first < [llength $strip]} {incr first $fanout} {
        set group [lrange $strip $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        # A buffer named like its net breaks the SPEF's internal nodes
        set name ${base}_tree_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set output [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr index
      }
    }
    incr level
  }
}

# Signal nets with more loads than fanout, clock nets aside
proc high_fanout_nets {fanout} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $fanout} continue
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

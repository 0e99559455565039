# ======================================================================
# chains.tcl
# Scan chain ordering, stitching and definition file
# ======================================================================

# A unit is a list of scan flops that stay adjacent in a chain. The two
# stages of a synchronizer form one unit, so that no chain ends on a
# first stage and the first stage drives nothing but its second.
# Synthesis names the second stage after the synchronizer's output (q)
# where that output is the register itself, so both names are tried.
proc register_base {name} {
  return [regsub {\$.*$} $name ""]
}

proc scan_units {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set base [register_base [$inst getName]]
    if {[dict exists $flops $base]} {
      set base [$inst getName]
    }
    dict set flops $base $inst
  }
  set seconds {}
  dict for {base inst} $flops {
    if {[string first .first_stage $base] < 0} continue
    foreach stage {second_stage q} {
      set second [string map [list .first_stage .$stage] $base]
      if {[dict exists $flops $second]} {
        dict set seconds $base $second
        dict set seconds $second ""
        break
      }
    }
  }
  set units {}
  dict for {base inst} $flops {
    set unit [list $inst]
    if {[dict exists $seconds $base]} {
      set second [dict get $seconds $base]
      if {$second eq ""} continue
      lappend unit [dict get $flops $second]
    }
    lappend units $unit
  }
  return $units
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units along a serpentine of horizontal bands, west to east in even bands
# and east to west in odd ones
proc serpentine {units bands} {
  set die [[ord::get_db_block] getDieArea]
  set band_height [expr {double([$die dy]) / $bands}]
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Consecutive groups of units whose flop counts differ by at most a unit
proc split_balanced {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set groups {}
  set group {}
  set done 0
  set next 1
  foreach unit $units {
    lappend group $unit
    incr done [llength $unit]
    if {$next < $count && $done >= round(double($next) * $total / $count)} {
      lappend groups [concat {*}$group]
      set group {}
      incr next
    }
  }
  lappend groups [concat {*}$group]
  return $groups
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes what drove a port's old net once nothing else reads it
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq ""} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Net that a chain continues on, created where the pin has none
proc continue_from {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Moves an input pin onto the chain's net, and drops what drove it before
proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_driver $old
  }
  $iterm connect $net
}

# Joins the items of one chain from scan_in to scan_out. An item is
# {flop INSTANCE}, {lockup} for a latch on the clock of the flop before
# it, or {block INSTANCE CHAIN} for a chain inside a hardened block.
proc stitch_chain {index items lockup_master} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }

  set latches 0
  set previous_item ""
  foreach item $items {
    lassign $item kind inst chain
    switch $kind {
      flop {
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $net
        set net [continue_from $inst QN]
        set last $inst
      }
      lockup {
        set name scan_lockup_${index}_$latches
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        lassign [unit_location [list $last]] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $net
        incr latches
      }
      block {
        set pin [$inst findITerm "scan_in\[$chain\]"]
        join_input $pin $net
        set net [continue_from $inst "scan_out\[$chain\]"]

        # A lockup latch ahead of a block stands by the block's pin, since
        # it opens in the middle of the cycle
        if {[lindex $previous_item 0] eq "lockup"} {
          lassign [$pin getAvgXY] found x y
          $latch setLocation $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}]
        }
      }
    }
    set previous_item $item
  }

  # A closing lockup latch stands by the scan_out pin, so that its output
  # wire is short after the falling edge
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[lindex $items end] eq "lockup"} {
    set pin [$scan_out getBBox]
    $latch setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMax] + 2 * [$block getDbUnitsPerMicron]}]
  }

  # The port takes the chain's last net
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old
  }
  $scan_out connect $net
}

# Flop count of each chain in a block's definition file
proc block_chains {file} {
  set lengths {}
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)} $line -> chain flops]} {
      dict set lengths $chain $flops
    }
  }
  return $lengths
}

# Chain definitions for test and hand-off
proc write_chains {file chains} {
  set out [open $file w]
  puts $out "# Scan chains of $::design, from the flow's stitching after global placement"
  puts $out "# Each scan flop drives the next SI from QN, so a bit inverts once per flop."
  puts $out "# A block line stands for that block's own chain, as its definition file lists it."
  set index 0
  foreach items $chains {
    set flops 0
    foreach item $items {
      lassign $item kind inst chain
      switch $kind {
        flop  { incr flops }
        block { incr flops [dict get [block_chains build/[[$inst getMaster] getName]/[[$inst getMaster] getName].chains] $chain] }
      }
    }
    puts $out "chain $index scan_in\[$index\] scan_out\[$index\] flops $flops"
    set position 0
    set latches 0
    foreach item $items {
      lassign $item kind inst chain
      switch $kind {
        flop {
          puts $out [format "  %5d flop %s %s %s" $position [$inst getName] [[$inst getMaster] getName] \
            [[[$inst findITerm CLK] getNet] getName]]
          incr position
        }
        lockup {
          puts $out "        lockup scan_lockup_${index}_$latches"
          incr latches
        }
        block {
          set master [[$inst getMaster] getName]
          set length [dict get [block_chains build/$master/$master.chains] $chain]
          puts $out [format "  %5d block %s chain %d flops %d" $position [$inst getName] $chain $length]
          incr position $length
        }
      }
    }
    puts $out "end"
    incr index
  }
  close $out
}

# Consecutive groups of units holding about the given flop counts
proc split_sizes {units sizes} {
  set groups {}
  set group {}
  set done 0
  set goal [lindex $sizes 0]
  set next 1
  foreach unit $units {
    if {$next < [llength $sizes] && $done + [llength $unit] / 2.0 > $goal} {
      lappend groups [concat {*}$group]
      set group {}
      set goal [expr {$goal + [lindex $sizes $next]}]
      incr next
    }
    lappend group $unit
    incr done [llength $unit]
  }
  lappend groups [concat {*}$group]
  while {[llength $groups] < [llength $sizes]} {
    lappend groups {}
  }
  return $groups
}

# ----------------------------------------------------------------------
# Chains again by clock leaf, after the tree
# ----------------------------------------------------------------------

# Clock net of a unit's first flop, and the centre of every leaf's flops
proc leaf_centres {units} {
  set sums {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    lassign [unit_location $unit] x y
    if {[dict exists $sums $leaf]} {
      lassign [dict get $sums $leaf] sum_x sum_y count
      dict set sums $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    } else {
      dict set sums $leaf [list $x $y 1]
    }
  }
  set centres {}
  dict for {leaf sum} $sums {
    lassign $sum sum_x sum_y count
    dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

# Units of one leaf stay together, leaves follow the serpentine by their
# centres, and units within a leaf follow it by their own places
proc leaf_serpentine {units bands} {
  set die [[ord::get_db_block] getDieArea]
  set band_height [expr {double([$die dy]) / $bands}]
  set centres [leaf_centres $units]
  set keyed {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    lassign [dict get $centres $leaf] leaf_x leaf_y
    lassign [unit_location $unit] x y
    set band [expr {min($bands - 1, int(($leaf_y - [$die yMin]) / $band_height))}]
    set sign [expr {$band % 2 ? -1 : 1}]
    lappend keyed [list $band [expr {$sign * round($leaf_x)}] [$leaf getId] [expr {$sign * $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
      [lsort -integer -index 3 $keyed]]]] {
    lappend ordered [lindex $entry 4]
  }
  return $ordered
}

# Removes a buffer left driving nothing, and the buffers ahead of it
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Net that feeds a chain's first scan input: the scan_in port's net, or
# the output of the buffers that the port drives alone
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan_in\[$index\] reaches [llength $loads] pins"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# Orders a level's flops again by clock leaf and joins the chains anew,
# each to its old scan_in net and closing lockup latch, keeping every
# chain's length. Scan enables and the functional nets stay as they are.
proc restitch_by_leaf {chain_count bands lengths} {
  set block [ord::get_db_block]
  set heads {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend heads [chain_head $index]
  }
  set units [scan_units]
  set old_nets {}
  foreach unit $units {
    foreach flop $unit {
      set iterm [$flop findITerm SI]
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  set latches {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set latch [$block findInst scan_lockup_${index}_0]
    lappend old_nets [[[$latch findITerm D] getNet] getName]
    [$latch findITerm D] disconnect
    lappend latches $latch
  }

  # The heads keep their port buffers; a repair buffer on an old hop goes
  set head_names [lmap net $heads {$net getName}]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni $head_names} {
      remove_dead_buffers $net
    }
  }

  set groups [split_sizes [leaf_serpentine $units $bands] $lengths]
  set chains {}
  set index 0
  foreach flops $groups {
    if {[llength $flops] != [lindex $lengths $index]} {
      error "chain $index would hold [llength $flops] flops against [lindex $lengths $index]"
    }
    set net [lindex $heads $index]
    set items {}
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [continue_from $flop QN]
      lappend items [list flop $flop]
    }
    [[lindex $latches $index] findITerm D] connect $net
    lappend items lockup
    lappend chains $items
    incr index
  }
  return $chains
}

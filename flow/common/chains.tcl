# ======================================================================
# chains.tcl
# Scan chain ordering, stitching and definition file
# ======================================================================

# A unit is a list of scan flops that stay adjacent in a chain. The two
# stages of a synchronizer form one unit, so that no chain ends on a
# first stage and the first stage drives nothing but its second.
proc scan_units {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set units {}
  dict for {name inst} $flops {
    if {[string match *second_stage* $name]} {
      set first [string map {second_stage first_stage} $name]
      if {[dict exists $flops $first]} continue
    }
    set unit [list $inst]
    if {[string match *first_stage* $name]} {
      set second [string map {first_stage second_stage} $name]
      if {[dict exists $flops $second]} {
        lappend unit [dict get $flops $second]
      }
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

# ======================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ======================================================================

# Usage: LEVEL=cfm_slice openroad -exit -no_init scripts/check_floorplan.tcl
# PLACED and FLOORPLAN name other databases than the level's own.
# FLOORPLAN_ONLY=1 judges the floorplan stage alone, without placement
# and chains.

set level $::env(LEVEL)
set build build/$level
source flow/$level/settings.tcl
set placed_file    [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/5_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build/2_floorplan.odb"}]
set chains_file    $build/$design.chains
set placed [expr {![info exists ::env(FLOORPLAN_ONLY)] || !$::env(FLOORPLAN_ONLY)}]
if {!$placed} {
  set placed_file $floorplan_file
}

# ----------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------

set target_aspect       1.4
set target_balance      0.02
set ratio_tolerance     0.01
if {$level eq "cfm_slice"} {
  set target_utilization 0.54
  set target_chains      8
  set target_top_layer   M6
} else {
  set target_chains      6
  set target_top_layer   M7
  set target_supply      {M8 M9}
  set target_channel     12.0
  set target_keepout     0.2
  set target_layers      {M1 M2 M3 M4 M5 M6 M7}
}

# Top layers of the locked limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set passed 0
set failed 0
proc judge {ok what} {
  if {$ok} {
    puts "PASS $what"
    incr ::passed
  } else {
    puts "FAIL $what"
    incr ::failed
  }
}

proc open_database {file} {
  if {![file exists $file]} {
    judge 0 "$file exists"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_area {block box} {
  return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

# Area of the design's own cells and macros over the core
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  return [expr {$used / [box_area $block [$block getCoreArea]]}]
}

# Centre of the signal pins of an instance, in its placed frame
proc pin_centre {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

judge [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "settings: aspect ratio $aspect_ratio"
judge [expr {$scan_chains == $target_chains}] "settings: $scan_chains scan chains"
judge [expr {$chain_balance <= $target_balance}] "settings: chain balance $chain_balance"
judge [expr {$max_routing_layer eq $limit_top_layer && $limit_top_layer eq $target_top_layer}] \
  "settings: signals up to $max_routing_layer, limits $limit_top_layer"
if {$level eq "cfm_slice"} {
  judge [expr {abs($utilization - $target_utilization) < 1e-6}] "settings: starting utilization $utilization"
  judge [expr {$pin_strap_layer eq $limit_supply_layer}] "settings: supply pins on $pin_strap_layer, limits $limit_supply_layer"
} else {
  judge [expr {$channel <= $target_channel}] "settings: column channel $channel um"
  judge [expr {$row_channel <= $target_channel}] "settings: row channel $row_channel um"
  judge [expr {abs($keepout_fraction - $target_keepout) < 1e-6}] "settings: keep-out side $keepout_fraction of the die height"
  judge [expr {[lindex $supply_layers end] eq $limit_supply_layer}] "settings: supply mesh up to [lindex $supply_layers end], limits $limit_supply_layer"
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set start [open_database $floorplan_file]
set block [open_database $placed_file]
if {$block eq "" || $start eq ""} {
  puts "$passed passed, $failed failed"
  exit 1
}

set die [$block getDieArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect / $target_aspect - 1.0) <= $ratio_tolerance}] \
  [format "outline %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

set starting [utilization $start]
if {$level eq "cfm_slice"} {
  judge [expr {abs($starting - $target_utilization) <= 0.01}] [format "starting utilization %.3f" $starting]
}
if {$placed} {
  set final [utilization $block]
  judge [expr {$final < 0.80}] [format "placed utilization %.3f" $final]
}

if {$placed} {
  # Everything placed
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  judge [expr {$unplaced == 0}] "$unplaced instances unplaced"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc side_of {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set top_pin_layer 0
set tech [[$block getDataBase] getTech]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set side [side_of $block $bterm]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set top_pin_layer [expr {max($top_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  if {$level eq "cfm_slice"} {
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0}]
    set west_half [expr {$x < ([$die xMin] + [$die xMax]) / 2.0}]
    set input [string equal [$bterm getIoType] INPUT]
    set ok [expr {$side eq "south" && $west_half == $input}]
  } else {
    set wanted south
    foreach {pattern edge} {in_* west post_* west out_* east rel_* east} {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
    set ok [expr {$side eq $wanted}]
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
judge [expr {[llength $misplaced] == 0}] "pin sides, misplaced: [lrange $misplaced 0 9]"
set limit_level [[$tech findLayer $limit_top_layer] getRoutingLevel]
judge [expr {$top_pin_layer <= $limit_level}] "signal pins at or below $limit_top_layer"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# SRAM pins face away from the nearest vertical die edge, towards their
# logic. Slice pins face the south band.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [pin_centre $inst] pin_x pin_y
  if {[$master getName] eq "cfm_slice"} {
    set ok [expr {$pin_y < $y}]
    set facing south
  } else {
    set ok [expr {($x < $middle) == ($pin_x > $x)}]
    set facing [expr {$pin_x > $x ? "east" : "west"}]
  }
  judge $ok "[$inst getName] [$inst getOrient], pins facing $facing"
}

# ----------------------------------------------------------------------
# Top partitions and keep-out
# ----------------------------------------------------------------------

if {$level eq "cfm_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfm_slice"} {
      lappend slices [$inst getBBox]
    }
  }
  judge [expr {[llength $slices] == 4}] "[llength $slices] slices"

  # Channels between neighbours in the cluster
  set channels {}
  foreach a $slices {
    foreach b $slices {
      if {$a eq $b} continue
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_y > 0 && [$a xMax] <= [$b xMin]} {
        lappend channels [microns $block [expr {[$b xMin] - [$a xMax]}]]
      }
      if {$overlap_x > 0 && [$a yMax] <= [$b yMin]} {
        lappend channels [microns $block [expr {[$b yMin] - [$a yMax]}]]
      }
    }
  }
  set widest [tcl::mathfunc::max 0 {*}$channels]
  judge [expr {[llength $channels] == 4 && $widest <= $target_channel}] "channels $channels um"

  # Keep-out square in the northeast corner
  set side [expr {$target_keepout * [$die dy]}]
  set expected [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
  proc near {box expected block} {
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] want $expected {
      if {abs($value - $want) > [$block getDbUnitsPerMicron]} { return 0 }
    }
    return 1
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[near [$blockage getBBox] $expected $block] && ![$blockage isSoft]} {
      set placement_blocked 1
    }
  }
  judge $placement_blocked "keep-out blocks placement"
  set routing_blocked {}
  foreach obstruction [$block getObstructions] {
    if {[near [$obstruction getBBox] $expected $block]} {
      lappend routing_blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $target_layers {
    if {$layer ni $routing_blocked} {
      lappend missing $layer
    }
  }
  judge [expr {[llength $missing] == 0}] "keep-out blocks routing on $target_layers, missing: $missing"
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $expected 0] && [$box yMax] > [lindex $expected 1]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "$intruders instances in the keep-out"

  set wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $target_layers} continue
        if {[$box xMax] > [lindex $expected 0] && [$box yMax] > [lindex $expected 1]} {
          incr wires
        }
      }
    }
  }
  judge [expr {$wires == 0}] "$wires supply wires on $target_layers in the keep-out"
}

if {!$placed} {
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chain lengths from the definition file, each retraced in the database
# from scan_out back to scan_in through the lockup latch and every SI
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return ""
}

proc block_chain_length {master index} {
  set lengths {}
  set file build/$master/$master.chains
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)} $line -> chain flops]} {
      dict set lengths $chain $flops
    }
  }
  return [dict get $lengths $index]
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set last_element 1
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} { return -1 }
    if {$kind eq "bterm"} {
      return [expr {[$driver getName] eq "scan_in\[$index\]" ? $flops : -1}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set is_block [expr {[[$inst getMaster] isBlock] && [regexp {scan_out\[(\d+)\]} $pin -> inner]}]

    # Every chain ends in a lockup latch, its own or its block's
    if {$last_element && ![string match BUF* $master]} {
      if {![string match DLL* $master] && !$is_block} {
        puts "chain $index ends on [$inst getName] ($master)"
        return -1
      }
      set last_element 0
    }

    if {[string match SDFH* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$is_block} {
      incr flops [block_chain_length $master $inner]
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      puts "chain $index stops at [$inst getName] ($master)"
      return -1
    }
  }
}

set listed {}
if {[file exists $chains_file]} {
  foreach line [split [read [open $chains_file]] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)} $line -> index flops]} {
      dict set listed $index $flops
    }
  }
}
judge [expr {[dict size $listed] == $target_chains}] "[dict size $listed] chains in $chains_file"

set lengths {}
dict for {index flops} $listed {
  set traced [trace_chain $block $index]
  judge [expr {$traced == $flops}] "chain $index traced $traced flops, listed $flops"
  lappend lengths $traced
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {double($longest - $shortest) / $longest}]
  judge [expr {$spread <= $target_balance}] [format "chain balance %.4f (%d to %d)" $spread $shortest $longest]
}

# Scan flops outside any chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
judge [expr {$loose == 0}] "$loose scan flops outside the chains"

# ----------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

# ======================================================================
# ir_spread.tcl
# Top IR drop with each slice's current spread along its supply pins
# ======================================================================
#
# Sign-off's IR check at the top hangs a slice's whole current on one
# node, which its solver joins to the middle of each of the slice's 25
# M6 supply pins only (the grid netlist that OpenROAD's write_pg_spice
# wrote for the eleventh pass's top: u_slice_0's node at the slice's
# centre, with one 1 mOhm link to each pin's centre). The slice draws its
# current along the whole length of those pins, through every M7 strap
# that crosses them, so the top's drop is read here with each pin also
# cut into pieces of the M7 strap pitch, each piece with its own link.
# Everything else follows the same data:
#
#   layout     build/cfm_top/8_final.odb; M8 and M9 carry no resistance in
#              the database and get M7's sheet resistance
#   feed       the points of signoff/cfm_top_bumps.toml, each a 1.6 um
#              square on M9, at 0.7 V
#   power      the top's sign-off run's power: each slice at its own
#              sign-off run's power, the rest of the run's macro power
#              shared by the SRAMs in proportion to the specification's
#              macro power, and the run's power less its macros' shared
#              by the top's own cells by cell area (tap, filler and decap
#              cells draw none)
#   limit      ir_drop_pct of signoff/cfm_top.limits.toml
#
# IR_SPREAD_PIECE (um, default the strap pitch) sets the piece; 0 leaves
# the pins whole, as sign-off reads them. The run fails on a missing
# input, an unread figure, no spread piece, or a drop over the limit.
# Output: NET.voltage.csv in build/ir_spread (IR_SPREAD_OUT) and the
# summary lines.

set out [expr {[info exists ::env(IR_SPREAD_OUT)] ? $::env(IR_SPREAD_OUT) : "build/ir_spread"}]
file mkdir $out
set piece_um [expr {[info exists ::env(IR_SPREAD_PIECE)] ? $::env(IR_SPREAD_PIECE) : 5.4}]
set volts 0.7

proc fail {message} {
  puts "IR SPREAD FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} { fail "missing $path" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# One number from a report.json's figures
proc report_figure {path name} {
  if {![regexp "\"$name\":\\s*(\[-0-9.eE+\]+)" [read_file $path] -> value]} {
    fail "no $name in $path"
  }
  return $value
}

# One key = number line of a TOML file, optionally within a [table]
proc toml_number {path key {table ""}} {
  set inside [expr {$table eq ""}]
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set inside [expr {$table eq "" || $name eq $table}]
    } elseif {$inside && [regexp "^\\s*$key\\s*=\\s*(\[-0-9.eE+\]+)" $line -> value]} {
      return $value
    }
  }
  fail "no $key in $path"
}

# Feed points of one net from the bump file
proc feed_points {path net} {
  set points {}
  set inside 0
  foreach line [split [read_file $path] "\n"] {
    if {[regexp "^$net\\s*=\\s*\\\[" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*\]} $line]} {
      break
    } elseif {$inside} {
      if {![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
        fail "unread line in $path: $line"
      }
      lappend points [list $layer $x $y]
    }
  }
  if {[llength $points] == 0} { fail "no feed points for $net in $path" }
  return $points
}

set limit_pct   [toml_number signoff/cfm_top.limits.toml ir_drop_pct limits]
set slice_mw    [report_figure build/signoff/cfm_slice/report.json power_mw]
set top_mw      [report_figure build/signoff/cfm_top/report.json power_mw]
set top_macro_mw [report_figure build/signoff/cfm_top/report.json macro_power_mw]
set sram_mw [dict create \
  fakeram_256x64  [toml_number signoff/cfm_top.limits.toml fakeram_256x64 power.macro_mw] \
  fakeram_256x128 [toml_number signoff/cfm_top.limits.toml fakeram_256x128 power.macro_mw]]

if {![file exists build/cfm_top/8_final.odb]} { fail "missing build/cfm_top/8_final.odb" }
read_db build/cfm_top/8_final.odb
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set m7 [[$tech findLayer M7] getResistance]
if {$m7 <= 0} { fail "M7 has no resistance in the database" }
foreach layer {M8 M9} {
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    [$tech findLayer $layer] setResistance $m7
  }
}

# ----------------------------------------------------------------------
# Slice supply pins cut into pieces
# ----------------------------------------------------------------------

set master [$db findMaster cfm_slice]
if {$master eq "NULL"} { fail "no cfm_slice master in the layout" }
set pieces 0
set pins 0
if {$piece_um > 0} {
  set step [expr {int(round($piece_um * $dbu))}]
  foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} { fail "cfm_slice has no $net pin" }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr pins
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          for {set x $x0} {$x < $x1} {incr x $step} {
            odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
            incr pieces
          }
        } else {
          for {set y $y0} {$y < $y1} {incr y $step} {
            odb::dbBox_create $mpin $layer $x0 $y [expr {min($y + $step, $y1)}] $x1
            incr pieces
          }
        }
      }
    }
  }
  if {$pieces <= $pins} { fail "the slice's $pins supply pins gave $pieces pieces" }
}
puts "ir_spread: slice supply pins $pins, pieces added $pieces (piece $piece_um um)"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set own_area 0.0
set own {}
set sram_weight 0.0
set slices 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "cfm_slice"} {
    incr slices
  } elseif {[dict exists $sram_mw $master_name]} {
    set sram_weight [expr {$sram_weight + [dict get $sram_mw $master_name]}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    set own_area [expr {$own_area + $area}]
    lappend own $inst $area
  }
}
if {$slices != 4} { fail "$slices slices in the layout" }
set own_mw [expr {$top_mw - $top_macro_mw}]
set srams_mw [expr {$top_macro_mw - 4 * $slice_mw}]
if {$own_mw <= 0 || $own_area <= 0} { fail "no power for the top's own cells ($own_mw mW)" }
if {$srams_mw <= 0 || $sram_weight <= 0} { fail "no power for the top's SRAMs ($srams_mw mW)" }
puts [format "ir_spread: power %.1f mW: slices 4 x %.1f, SRAMs %.1f, own cells %.1f" \
  [expr {4 * $slice_mw + $srams_mw + $own_mw}] $slice_mw $srams_mw $own_mw]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "cfm_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
  } elseif {[dict exists $sram_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr {$srams_mw * 1e-3 * [dict get $sram_mw $master_name] / $sram_weight}]
  }
}
foreach {inst area} $own {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own_mw * 1e-3 * $area / $own_area}]
}

# ----------------------------------------------------------------------
# Feed and analysis, one net at a time
# ----------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set worst_pct 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no $net_name net" }
  # The net's own pins become plain wires, and the feed points its pins
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net ${net_name}_feed] }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {int(0.8 * $dbu)}]
  set feeds 0
  foreach point [feed_points signoff/cfm_top_bumps.toml $net_name] {
    lassign $point layer x y
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
    incr feeds
  }
  $bpin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

  # Worst node of the net, from the voltage file
  set worst_mv -1
  set worst_at ""
  set rows 0
  set file [open $out/$net_name.voltage.csv]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { close $file; fail "unread line in $net_name.voltage.csv: $line" }
    lassign $fields inst term layer x y voltage
    incr rows
    set drop_mv [expr {1000.0 * ($net_name eq "VDD" ? $volts - $voltage : $voltage)}]
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst_at "$inst ($x, $y)"
    }
  }
  close $file
  if {$rows == 0} { fail "$net_name.voltage.csv holds no node" }
  set pct [expr {100.0 * $worst_mv / (1000.0 * $volts)}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "ir_spread: %s: %d feed points, %d nodes, worst drop %.2f mV (%.2f%%) at %s" \
    $net_name $feeds $rows $worst_mv $pct $worst_at]
}

if {$worst_pct > $limit_pct} {
  puts [format "IR SPREAD FAIL: worst drop %.2f%% over the limit %.2f%%" $worst_pct $limit_pct]
  exit 1
}
puts [format "IR SPREAD PASS: worst drop %.2f%% within the limit %.2f%%" $worst_pct $limit_pct]

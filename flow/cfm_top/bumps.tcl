# ======================================================================
# bumps.tcl
# Bump feed points on the top's supply straps
# ======================================================================

source flow/common/open.tcl
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# ----------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------

# The chip's bumps stand on a square grid over the die, centred on it,
# with VDD and VSS in a checkerboard and VDD in the southwest corner
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows    [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# Each bump feeds its net's straps on the top supply layer under its pad.
# One point a bump reads the thin M9 as fed at a single spot, so points
# run along every strap under the pad at a fixed step.
set half [expr {$bump_pad / 2}]
set points [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer} {
        lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  set fed 0
  foreach bump [dict get $bumps $net_name] {
    lassign $bump x y
    set before [llength [dict get $points $net_name]]
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      set low_x  [expr {max($x1, $x - $half)}]
      set high_x [expr {min($x2, $x + $half)}]
      set low_y  [expr {max($y1, $y - $half)}]
      set high_y [expr {min($y2, $y + $half)}]
      if {$low_x >= $high_x || $low_y >= $high_y} continue
      if {$y2 - $y1 >= $x2 - $x1} {
        set along_x [expr {($x1 + $x2) / 2}]
        for {set along_y $low_y} {$along_y <= $high_y} {set along_y [expr {$along_y + $bump_point_step}]} {
          dict lappend points $net_name [list $along_x $along_y]
        }
      } else {
        set along_y [expr {($y1 + $y2) / 2}]
        for {set along_x $low_x} {$along_x <= $high_x} {set along_x [expr {$along_x + $bump_point_step}]} {
          dict lappend points $net_name [list $along_x $along_y]
        }
      }
    }
    if {[llength [dict get $points $net_name]] > $before} {
      incr fed
    }
  }
  puts [format "%s: %d bumps, %d over its %s straps, %d feed points" $net_name \
    [llength [dict get $bumps $net_name]] $fed $bump_layer [llength [dict get $points $net_name]]]
  if {!$fed} {
    error "no $net_name bump lies over a $bump_layer strap of its net"
  }
}

# ----------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------

set output [open $::env(BUMPS_OUT) w]
puts $output "# ----------------------------------------------------------------------"
puts $output "# cfm_top_bumps.toml"
puts $output "# Bump feed points of the top's supply nets"
puts $output "# ----------------------------------------------------------------------"
puts $output ""
puts $output "# Written by make bumps-cfm_top (flow/cfm_top/bumps.tcl) from the power"
puts $output "# grid stage's database: a $columns x $rows array at $bump_pitch um over the die,"
puts $output "# $bump_pad um pads, points every $bump_point_step um along the $bump_layer straps under them."
puts $output ""
puts $output "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $output "$net_name = \["
  foreach point [dict get $points $net_name] {
    puts $output [format "  \[\"%s\", %.3f, %.3f\]," $bump_layer {*}$point]
  }
  puts $output "\]"
}
close $output

# ======================================================================
# floorplan.tcl
# Top outline from the slice, cluster, keep-out, pins and taps
# ======================================================================

source flow/common/open.tcl

source flow/cfm_top/slice_copy.tcl

set slice_lef build/cfm_slice/cfm_slice.lef
set slice_route_lef $build/cfm_slice_route.lef
set slice_m6_rects [routing_view $slice_lef $slice_route_lef M6]
set lef_files [lmap file $lef_files {expr {$file eq $slice_lef ? $slice_route_lef : $file}}]

open_netlist $build/1_synth.v
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Slice outline from its abstract
set slices [instances_of cfm_slice]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set cluster_width  [expr {2 * $slice_width + $channel}]
set cluster_height [expr {2 * $slice_height + $row_channel}]

# The top's own cells and macros
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cfm_slice"} continue
  set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The outline is the one frozen at RTL freeze. The south band takes the
# height that the cluster and its channels leave, and must still hold
# the top's own logic at top_utilization beside the cluster and the
# keep-out.
set cluster_reach [expr {$core_margin + $west_column + 2 * $channel + $cluster_width}]
set band [expr {$die_height - 2 * $core_margin - $channel - $cluster_height}]
set keepout [expr {$height_grid * ceil($keepout_fraction * $die_height / $height_grid)}]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set free [expr {$core_area - $cluster_width * $cluster_height - $keepout * $keepout}]
if {$band < $band_minimum || $free * $top_utilization < $own_area || $die_width - $keepout < $cluster_reach} {
  error [format "outline %.2f x %.2f um leaves a %.2f um band and %.0f um2 for %.0f um2 of own cells" \
    $die_width $die_height $band $free $own_area]
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

# The core leaves out the keep-out square in the northeast corner, and a
# row pair more, so that no row, tap or cell lands in it and no rail
# touches its routing blockage. The square's side is a whole number of
# row pairs.
set notch_x [expr {$die_width - $keepout}]
set notch_y [expr {$die_height - $keepout}]
set core_notch_x [expr {$notch_x - $height_grid}]
set core_notch_y [expr {$notch_y - $height_grid}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $platform/openRoad/make_tracks.tcl

# Regions, west to east and south to north
set cluster_left   [expr {$core_left + $west_column + $channel}]
set cluster_bottom [expr {$core_top - $cluster_height}]
set cluster_right  [expr {$cluster_left + $cluster_width}]
set east_left      [expr {$cluster_right + $channel}]
set band_top       [expr {$cluster_bottom - $channel}]

puts [format "slice %.2f x %.2f um, die %.2f x %.2f um, south band %.2f um, east column %.2f um" \
  $slice_width $slice_height $die_width $die_height [expr {$band_top - $core_bottom}] [expr {$core_right - $east_left}]]
puts [format "own area %.1f um2, free area %.1f um2, keep-out %.2f um" $own_area $free $keepout]

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Two by two in the northwest, 0 and 1 in the south row, every one in R0
# so that its pins face the south band
lassign [lsort -dictionary $slices] slice_0 slice_1 slice_2 slice_3
set upper_row [expr {$cluster_bottom + $slice_height + $row_channel}]
set right_column [expr {$cluster_left + $slice_width + $channel}]
place_macro -macro_name $slice_0 -orientation R0 -location [list $cluster_left $cluster_bottom]
place_macro -macro_name $slice_1 -orientation R0 -location [list $right_column $cluster_bottom]
place_macro -macro_name $slice_2 -orientation R0 -location [list $cluster_left $upper_row]
place_macro -macro_name $slice_3 -orientation R0 -location [list $right_column $upper_row]

set dbu [$block getDbUnitsPerMicron]
foreach slice $slices {
  lassign [[$block findInst $slice] getLocation] origin_x origin_y
  foreach rect $slice_m6_rects {
    lassign $rect x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer M6] \
      [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}] \
      [expr {$origin_x + round($x2 * $dbu)}] [expr {$origin_y + round($y2 * $dbu)}]
  }
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The kit macros have every signal pin on their west edge, so MY turns
# the pins east.

# Context table at the west end of the south band, by the hash, pins east
set context [lindex [instances_of fakeram_256x64] 0]
place_macro -macro_name $context -orientation MY -location [list $cluster_left $core_bottom]

# Dependent-send table on the east edge under the keep-out, pins west
# towards the release engine
set sends [instances_of fakeram_256x128]
set send_master [[$block findInst [lindex $sends 0]] getMaster]
set send_width  [microns [$send_master getWidth]]
set send_height [microns [$send_master getHeight]]
set y [expr {$band_top + $channel}]
foreach send $sends {
  place_macro -macro_name $send -orientation R0 -location [list [expr {$core_right - $send_width}] $y]
  set y [expr {$y + $send_height + 2 * $macro_halo}]
}

foreach name [concat $slices [list $context] $sends] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# The channels between the slices carry the north slices' wires and the
# spine. Without a blockage the placer packs the north slices' registers
# into them, so they take soft blockages: global placement keeps out, and
# buffers may still legalize there. The channel between the band and the
# south slices takes one too. It carries the south slices' pin escapes,
# and the ingress banks, the spill queue and the post unit had filled it
# to 59% cell density in 10 um tiles, where the global route first
# overflowed (fourth pass record).
set middle_row [expr {$cluster_bottom + $slice_height}]
set middle_column [expr {$cluster_left + $slice_width}]
foreach box [list \
    [list $cluster_left $middle_row $cluster_right [expr {$middle_row + $row_channel}]] \
    [list $middle_column $cluster_bottom [expr {$middle_column + $channel}] $core_top] \
    [list $cluster_left $band_top $cluster_right $cluster_bottom]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# Square in the northeast corner of the die, closed to cells and to
# routing on M1 to M7
set keepout_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend group [$bterm getName]
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

# Pins evenly over one span of an edge, on the layer's tracks
proc place_pin_row {names edge from to layer pitch offset} {
  set step [expr {max($::pin_pitch, ($to - $from) / max(1, [llength $names]))}]
  set step [expr {$pitch * floor($step / $pitch)}]
  set along [expr {$offset + $pitch * ceil(($from - $offset) / $pitch)}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.384} : {0.384 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# Ingress and posted steps on the west edge of the south band. The
# ingress's first stage stands by its pins and feeds the hash, the banks
# and the spill queue in the band; with the pins over the whole edge its
# north half's wires were routed around the crowded west column through
# the row channel and the east column (seventh pass record).
set west [ports_in_order {post_* in_*}]
place_pin_row $west west [expr {$core_bottom + 4}] [expr {$band_top - 2}] M4 0.048 0.012

# Data out and send release on the east edge of the south band, below
# the dependent-send tables, beside the output register
set east [ports_in_order {rel_* out_*}]
place_pin_row $east east [expr {$core_bottom + 4}] [expr {$band_top - 2}] M4 0.048 0.012

# Test and core pins under the cluster, AHB-Lite and TAP under the east
# column
set cluster_pins [ports_in_order {scan_* rst_n clk}]
set east_pins [ports_in_order {hclk hresetn ahb_* tck trst_n tms tdi tdo}]
place_pin_row $cluster_pins south [expr {($cluster_left + $cluster_right) / 2 - 10}] [expr {($cluster_left + $cluster_right) / 2 + 10}] M5 0.048 0.012
place_pin_row $east_pins south [expr {$east_left}] [expr {$core_right - 4}] M5 0.048 0.012

set placed [expr {[llength $west] + [llength $east] + [llength $cluster_pins] + [llength $east_pins]}]
puts "placed $placed pins"
if {$placed != [llength [ports_in_order *]]} {
  error "some ports belong to no pin group"
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The slices' reserved inputs share one tie cell across the die, so each
# load gets a tie cell of its own beside it
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# They stand on the slices' pins, so the placer takes them from there
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

report_design_area
write_db $build/2_floorplan.odb

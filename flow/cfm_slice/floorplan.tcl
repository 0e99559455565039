# ======================================================================
# floorplan.tcl
# Slice outline, macros, pins and taps
# ======================================================================

source flow/common/open.tcl
open_netlist $build/1_synth.v
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die of aspect_ratio whose core, inside core_margin, holds the area at
# the starting utilization, kept within the frozen outline. The floorplan
# check holds the utilization that results to 0.54 within 0.01.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
set die_height [expr {$height_grid * ceil($die_height / $height_grid)}]
set die_width [expr {$width_grid * ceil($aspect_ratio * $die_height / $width_grid)}]
lassign $frozen_outline frozen_width frozen_height
if {$die_width > $frozen_width || $die_height > $frozen_height} {
  set die_width  $frozen_width
  set die_height $frozen_height
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core utilization %.3f" $die_width $die_height \
  [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit macros have every signal pin on their west edge, so MY turns
# the pins east.

# Fragment buffer halves on the west and east edges, flush north, pins
# facing the centre
lassign [instances_of fakeram_256x128] buffer_low buffer_high
set buffer_master [[$block findInst $buffer_low] getMaster]
set buffer_width  [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
place_macro -macro_name $buffer_low -orientation MY \
  -location [list $core_left [expr {$core_top - $buffer_height}]]
place_macro -macro_name $buffer_high -orientation R0 \
  -location [list [expr {$core_right - $buffer_width}] [expr {$core_top - $buffer_height}]]

# Match-table ways at the north edge in the middle, pins facing each
# other across the compare logic
lassign [instances_of fakeram_256x64] way_0 way_1
set way_master [[$block findInst $way_0] getMaster]
set way_width  [microns [$way_master getWidth]]
set way_height [microns [$way_master getHeight]]
set middle [expr {$die_width / 2.0}]
place_macro -macro_name $way_0 -orientation MY \
  -location [list [expr {$middle - $way_gap / 2.0 - $way_width}] [expr {$core_top - $way_height}]]
place_macro -macro_name $way_1 -orientation R0 \
  -location [list [expr {$middle + $way_gap / 2.0}] [expr {$core_top - $way_height}]]

foreach name [list $buffer_low $buffer_high $way_0 $way_1] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every signal pin is on the south edge, inputs in the west half and
# outputs in the east half, grouped by interface. clk stands at the
# middle of the edge.
proc ports_in_order {direction patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [string equal -nocase [$bterm getIoType] $direction]} {
        lappend group $name
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

# Pins evenly over one span of the south edge, on the pin layer's tracks
proc place_pin_row {names left right} {
  set track_pitch 0.048
  set track_offset 0.012
  set step [expr {max($::pin_pitch, ($right - $left) / max(1, [llength $names]))}]
  set step [expr {$track_pitch * floor($step / $track_pitch)}]
  set x [expr {$track_offset + $track_pitch * ceil(($left - $track_offset) / $track_pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set inputs [ports_in_order input {scan_in* scan_en mbist_* rst_n cfg_* post_* frag_* res_* clk}]
set outputs [ports_in_order output {res_* done_* frag_* post_* cfg_* mbist_* scan_out*}]
set edge_margin 4.0
place_pin_row $inputs $edge_margin [expr {$middle - 1.0}]
place_pin_row $outputs [expr {$middle + 1.0}] [expr {$die_width - $edge_margin}]

puts "placed [llength $inputs] inputs and [llength $outputs] outputs on the south edge"
if {[llength $inputs] + [llength $outputs] != [llength [$block getBTerms]]} {
  error "some ports belong to no pin group"
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/2_floorplan.odb

# ======================================================================
# routing.tcl
# Top clock tree, routing and finishing settings
# ======================================================================

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_wire_layer    M5
set macro_clock_pin     clk
set block_clock_buffer  BUFx12f_ASAP7_75t_L
set block_delay_buffer  BUFx4_ASAP7_75t_L
set block_repeater_distance 60.0
# The routed slice's mean register clock arrival at SS, from its views
set file [open $block_views/cfm_slice_insertion.txt]
set block_insertion     [string trim [read $file]]
close $file
set block_tolerance     10.0
# Side of the squares whose ungated registers share a regional clock
# buffer ahead of the tree builder
set register_region_reach 60.0
source flow/cfm_top/clock_regions.tcl
# The tree leaves the clock gates far from their enables, with slews of
# up to 1.3 ns on their enable and scan-enable pins, so the top repairs
# slew and wire length again
set repair_after_tree   1
set hold_buffers        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The eleventh pass's global route repaired setup to 0.0 ps on its
# estimates, and sign-off then read -63.5 ps; with the estimates scaled
# below, the margin covers the spread of extracted over estimated wire
# capacitance that one scale leaves (its upper decile 1.37 against the
# median 1.15)
set setup_margin        25.0
# The sign-off run of the seventh pass read -18.5 ps at SS and -13.7 ps
# at FF on scan hops that the global route's repair had left at +10 ps,
# so the margin covers that gap between estimated and extracted wires
set hold_margin         25.0
set hold_buffer_share   30

# ----------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------

# The kit's wire capacitance per layer read low against the extraction at
# the top. On the eleventh pass's global route (commit d45bd69), read
# again with a fresh global route and then with sign-off's SS extraction
# of its routed layout, nets with 20 to 40 fF of estimated wire had a
# median of 1.15 times that in the extraction (upper decile 1.37, 3,532
# nets), and the whole design 1.08 times. On the paths from the slices'
# cfg_ready into the command unit the repeaters' loads were 1.45 times
# their estimates, which met setup by 123.9 ps where sign-off missed by
# 63.5 ps. So every estimate at the top, from the tree on, scales each
# routing layer's capacitance and the placement estimate's signal wire by
# this factor; resistance and the clock wire stay the kit's.
set wire_capacitance_scale 1.15

proc scaled_wire_rc {} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set layers 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
           $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $::wire_capacitance_scale}]
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                 $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance $resistance \
        -capacitance [expr {$capacitance * $::wire_capacitance_scale}]
      incr layers
    }
  }
  # M1 to M7 and the signal wire: a changed kit file stops the stage
  if {$layers != 8} {
    error "scaled_wire_rc: read $layers of 8 wire settings in $::platform/setRC.tcl"
  }
}
if {[info commands estimate_parasitics_kit] eq ""} {
  rename estimate_parasitics estimate_parasitics_kit
}
proc estimate_parasitics {args} {
  scaled_wire_rc
  estimate_parasitics_kit {*}$args
}

# ----------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------

# The slice's outputs leave through read muxes, and its timing view keeps
# only each output's longest clock-to-output path, about 200 ps over the
# shortest at FF, so the top would repair no hold on the return stages.
# Hold is judged on the slice's early view, read with -min over it.
if {[info commands read_libraries_late] eq ""} {
  rename read_libraries read_libraries_late
}
proc read_libraries {} {
  read_libraries_late
  foreach corner $::corners {
    set role [dict get {SS slow TT typical FF fast} $corner]
    foreach block $::blocks {
      read_liberty -corner $corner -min $::block_views/${block}_${role}_min.lib
    }
  }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set strap_layer         M7
set strap_gcell         0.57
source flow/cfm_top/strap_columns.tcl
set congestion_iterations 20
set allow_congestion    0
# The setup repair after the global route crashed with signal 11 in
# rsz::RepairSetup::setupMoveSequence, before its first move, whenever the
# threshold-voltage swap moves were enabled; on the fifth pass's global
# route it crashed so with no slew repair before it too. Without those two
# moves it runs (fifth pass record). An earlier trial without them
# stopped on GRT-0228 in the incremental route of a congested global
# route. On the sixth pass's global route the repair stopped on GRT-0229
# (an edge usage of 65535, a count run below zero) at its first move,
# which is the removal of a buffer, right after the slew repair had put
# 1,263 buffers into the same incremental route, so buffers are not
# removed here.
set groute_setup_repair 1
set groute_setup_options {-skip_vt_swap -skip_crit_vt_swap -skip_buffer_removal}
# The tree stage's repair works on placement estimates, so slew and wire
# length are repaired again after the global route. The extracted wires
# of the seventh pass drove the worst pins to 1.55 times their estimated
# slew (frag_data[275] into slices 1 and 3: 291.6 ps estimated, 451.1 ps
# extracted, with 30.2 against 49.3 fF of wire), and the 20% margin left
# 294 pins over the limit, so the margin is 35%.
set groute_slew_margin  35
# Hold is repaired again on the global route's parasitics: the fifth
# pass's global route read -55.9 ps at FF on scan hops between the spill
# queue's entries after the tree stage's repair, and -17.0 ps with this
# repair (441 delay cells). The incremental route after it had not ended
# in 55 minutes on the congested route of the pass of commit c3b80aa.
set groute_hold_repair  1
set route_iterations    10
# At the top the ECO's reroute of the two nets left by the router went
# back over the whole block: 165 violations after its first pass, at
# about 15 minutes a pass. The top keeps the router's result and lists
# what is left.
set eco_rounds          0

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

set fill_cells          {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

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
# The slice's mean register clock arrival at SS from its clock-tree stage
# (299.4 ps with its cloned clock gates)
set block_insertion     299.0
set block_tolerance     10.0
# The tree leaves the clock gates far from their enables, with slews of
# up to 1.3 ns on their enable and scan-enable pins, so the top repairs
# slew and wire length again
set repair_after_tree   1
set hold_buffers        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin        0.0
set hold_margin         10.0
set hold_buffer_share   30

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set congestion_iterations 20
set allow_congestion    0
# The top's setup repair after the global route stops in the router's
# incremental update. With every move it crashed with signal 11 in the
# move sequence, and without the Vt swap it stopped on its first move
# with GRT-0228 (an edge usage of 65535, a count run below zero), after
# a route that needed 15 overflow passes. The top is therefore judged on
# its detailed route, which read setup 221 ps better than its global
# route in the clean-checkout pass.
set groute_setup_repair 0
# The tree stage's repair works on placement estimates, and the sign-off
# run of the fourth pass read 2,555 pins over the slew limit on the
# extracted wires, so slew and wire length are repaired again after the
# global route, with the slice's margin
set groute_slew_margin  20
# The hold repair after the global route inserted 9 buffers and resized
# 2 cells (hold -190.6 to -76.6 ps on estimates), and the incremental
# route that followed was still in its overflow passes after 55 minutes
# (pass of commit c3b80aa), so the top goes to its detailed route with
# the hold repair of its clock-tree stage only.
set groute_hold_repair  0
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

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
set groute_setup_repair 1
# The setup repair after the global route stopped with signal 11 in its
# move sequence on the top (run 10). From the saved unrepaired database
# it crashed again within a minute with every move but one left on, and
# ran through with the threshold-voltage swap left out, so the top's
# repair here sizes and buffers but does not swap Vt. The slice keeps
# every move.
set groute_setup_options {-skip_vt_swap}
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

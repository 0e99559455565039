# ======================================================================
# routing.tcl
# Slice clock tree, routing and finishing settings
# ======================================================================

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_wire_layer    M5
set macro_clock_pin     clk
set restitch_after_tree 1
# No non-default rule on the tree. The tree builder's own gave double
# spacing to the root net of every gated branch, 480 nets of 5 to 17 pins
# over 10 to 70 um, and the tenth pass's detailed route ended with 9
# violations, every one at such a root (clock clones of the input queue's
# entry gates) beside a signal net or a VDD rail on M3 and M5. The roots
# are short and driven by a gate or a buffer at the branch's head, so the
# spacing bought little on delay or slew.
set clock_ndr           none
# Joining the chains again by leaf gives some scan hops long wires, from a
# segment's last flop to its lockup latch or to a far flop's scan input,
# and no later stage buffered them: the sign-off run of the layout of
# commit d29385a read 66 pins over the 320 ps slew limit at SS, up to
# 521.2 ps, where its global route showed 13. Slew and wire length are
# repaired again after the global route, to 20% under the limit, since
# pins that the global route's estimates kept under it read up to 12%
# over it at sign-off.
set groute_slew_margin  20
# Hold is repaired with a margin over the estimates: in the last routed
# pass, scan hops repaired to 0 ps on global-route parasitics read down
# to -7.9 ps at sign-off, and flat timing reads a block's hold a few ps
# worse than the block alone. With the chains joined by leaf, most hops
# have no skew and keep about 19 ps at FF without a delay cell.
set hold_buffers        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Setup is repaired to a margin over the estimates. The release pass's
# worst setup fell from +26.5 ps at the global route to +10.8 ps at
# sign-off, and the eleventh pass's first global route, with no margin,
# skipped its setup repair, since no slack was negative, and ended at
# -2.3 ps after the hold buffers (res_ready into u_match.retire_arrived,
# whose branch is 66 ps early).
set setup_margin        15.0
# The setup repair after the global route crashes with signal 11 in
# rsz::RepairSetup::setupMoveSequence with the threshold-voltage swap
# moves enabled, at this level too (eleventh pass, after 47 slew
# buffers), so those moves and buffer removal are left out, as at the top
set groute_setup_options {-skip_vt_swap -skip_crit_vt_swap -skip_buffer_removal}
set hold_margin         12.0
set hold_buffer_share   30

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
# The placer keeps the settings' adjustments. The router takes more off
# M2 and M3, which carried 62% of the wire at 47% and 45% usage while M5
# and M6 stood at 12% and 8%, so that pin access by the dense rows is
# left more room and the detailed route has fewer violations to repair.
set layer_adjustment    {M2 0.5 M3 0.4 M4 0.2 M5 0.1 M6 0.1}
set congestion_iterations 100
set allow_congestion    0
# The router stops at 0 violations or after this many passes. In the
# tenth pass the late passes took 5 to 10 minutes each and ended at 9
# violations after pass 8; four more passes give the router's stubborn
# tile passes a chance before the scripted ECO stage, which reroutes
# the nets that are left in violation over the whole block.
set route_iterations    12

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

set fill_cells          {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

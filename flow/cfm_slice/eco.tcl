# ======================================================================
# eco.tcl
# Slice timing ECO settings on the routed database
# ======================================================================

set eco_timing          1
set eco_input_buffer    BUFx4_ASAP7_75t_L
# Outputs drive the top's long wires to the merge
set eco_output_buffer   BUFx8_ASAP7_75t_L
set eco_buffer_pattern  {^(BUF|HB)}
set eco_unbuffered_ports {clk}
# Slew at the slow corner; sign-off's 60 ps limit is at the typical one
set eco_clock_slew      100.0
set eco_clock_buffer    BUFx4_ASAP7_75t_L
# The routed extraction here reads hold about 4 ps worse than sign-off
set eco_hold_margin     3.0
# Percent under the slew limit
set eco_slew_margin     5
# Whole reroute on the guides after the edits
set eco_reroute_all     1
set eco_route_threads   6

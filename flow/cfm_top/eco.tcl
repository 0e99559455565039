# ======================================================================
# eco.tcl
# Top timing ECO settings on the routed database
# ======================================================================

# The twelfth pass's routed top, on this stage's extraction, read hold
# -21.3 ps and 8 slew violations, as sign-off read them: its global route
# repaired hold on estimates whose wire capacitance is scaled up for
# setup, which hid the misses from the BIST enable into the release
# SRAMs' addresses
set eco_timing          1
# The top's ports met their budgets at sign-off in the twelfth pass, so
# the pattern takes every cell for a buffer and the ECO adds none at the
# ports
set eco_input_buffer    BUFx4_ASAP7_75t_L
set eco_output_buffer   BUFx8_ASAP7_75t_L
set eco_buffer_pattern  {.}
set eco_unbuffered_ports {}
# Slew at the slow corner, where the twelfth pass's worst register clock
# pin read 94.4 ps against sign-off's 72.0 ps at the typical corner
# (ratio 1.31); the 60 ps limit there is about 79 ps here, so pins over
# 70 ps get a buffer (8 pins of the twelfth pass, all in the release
# engine's access_data register)
set eco_clock_slew      70.0
set eco_clock_buffer    BUFx4_ASAP7_75t_L
# This stage's extraction read the same worst hold as sign-off on the
# twelfth pass; the margin covers the full reroute's changed wires
set eco_hold_margin     5.0
# Percent under the slew limit
set eco_slew_margin     10
# Whole reroute on the guides after the edits, on the detailed route's
# thread count
set eco_reroute_all     1
set eco_route_threads   12

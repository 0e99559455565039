# ======================================================================
# repair.tcl
# Top second timing ECO settings
# ======================================================================

# The thirteenth pass's sign-off of the top after its first ECO read hold
# -7.1 ps at FF on 2 release engine registers behind the ECO's clock
# buffers, and 9 slew pins up to 481 ps on 4 nets whose ECO buffers sat
# about 175 um from their loads
set repair_eco            1
set repair_slew_margin    10
set repair_hold_margin    5.0

# Every net is routed again on its guides: routing the touched nets
# alone stopped on DRT-1231 at scan enable pins of three other nets, in
# u_regs, u_spill_stage and u_release
set repair_reroute_all    1
set repair_route_threads  12
set repair_route_attempts 8

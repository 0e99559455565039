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

# Flat timing of the thirteenth pass read setup -9.5 ps at SS from
# u_mbist.slice_start into u_slice_2's u_mbist.finishing, where the top
# against the slice's view read +11.7 ps: the view's setup at the
# slice's inputs is up to 21 ps short of the slice's own paths. Setup is
# therefore repaired here to 35 ps at the top's view. repair_timing with
# its default moves stopped with signal 11 (RepairSetup's move sequence)
# in a trial of this round on the thirteenth pass's database, and so it
# did with sizing and buffering alone; with gate cloning, pin swaps,
# buffer removal, the last gasp and Vt swaps off it ended. It put one
# buffer in front of the start register's three other loads, which
# brought its output to slice 2's pin 32 ps earlier, two buffers on
# other paths within the margin, and resized one gate.
set repair_setup_margin   35.0
set repair_setup_options  {-skip_gate_cloning -skip_pin_swap -skip_buffer_removal
                           -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap}

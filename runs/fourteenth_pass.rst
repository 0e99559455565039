.. ======================================================================
.. fourteenth_pass.rst
.. Sign-off of the top's second ECO, and a setup margin for flat timing
.. ======================================================================

==========================================================
Fourteenth pass: the second ECO's sign-off
==========================================================

The thirteenth pass (runs/thirteenth_pass.rst) left the top's second
ECO stage (7_4_repair, commit c93c5fd) routed with no violation but not
judged. This pass runs the top's sign-off and the project checks on
that layout, and then the stage again with a setup margin for the one
path that flat timing misses. The slice's layout and sign-off are the
twelfth pass's (runs/twelfth_pass.rst). It ran on 15 cores from 06:35
UTC in main's checkout, on commit 4218538, whose flow files are those
of c93c5fd.

1. Sign-off of the second ECO's layout
======================================

``make -k -j3 -o signoff-run-cfm_slice signoff-run-cfm_top
final-scan-sim-cfm_top final-bist-sim THREADS=12`` started no flow
stage (every stage hash matched) and ran ``signoff run`` on the top
from 06:35 to 07:23:

::

   PASS  gatesim      24 of 24 items passed, 430 s
   FAIL  electrical   31 of 32 items passed, 854 s
         fail pending/*: nothing fails under the pending row cfm_top:electrical: remove the row
   FAIL  slack        105 of 106 items passed, 857 s
         fail pending/*: nothing fails under the pending row cfm_top:slack: remove the row
   PASS  lvs          7 of 7 items passed, 1014 s
   OPEN  ir           0 of 2 items passed, 1168 s
         fail drop/VDD: 2.9653 % (at most 1.9), 20.8 mV at u_slice_0 (129.216, 148.737)
         fail drop/VSS: 3.0319 % (at most 1.9), 21.2 mV at u_slice_2 (129.216, 295.893)
   PASS  clocks       55 of 55 items passed, 1591 s
   PASS  routing      6 of 6 items passed, 2099 s
   PASS  drc          3 of 3 items passed, 2897 s
   SIGNOFF FAIL cfm_top (not signed off): 26 passed; failed: slack, electrical; open: ir

Every other check passed (bench 17 of 17, equivalence, crossings 21
of 21, mutants, levels, goals). Slack and electrical failed only on
their pending rows, which had nothing left under them: hold is met in
every mode and corner (worst +4.9 ps, scan capture at FF; +7.6 ps in
the other modes) and no pin is over its slew limit. Those two rows and
the row that said this layout had no sign-off are removed, so the only
item left open at the top is the IR tool row, the same figures as the
thirteenth pass's. Setup is met in every mode and corner (the 0.0 ps
of SS is a latch that borrows). The layout has 57,085 cells, clock slew
55.6 ps at most, and 197.4 mW. runs/signoff.csv holds this run's
figures for the top (``--record``).

The final-netlist scan shift passed 6 of 6 chains (12,723 to 12,724
flops each) and March C- passed on all 19 macros (done after 7 polls,
no fail).

2. Project checks on that layout
================================

Each ran with ``make result-CHECK`` after the sign-off:

.. table:: Project checks, second ECO layout

   ======================== =====================================================
   Check                    Result
   ======================== =====================================================
   scan-hops                pass
   check-floorplan-cfm_top  pass, 35 items (chains 12,723 to 12,724 flops)
   check-floorplan-cfm_slice pass, 27 items
   ir-spread                pass: 1.69% on VDD (release SRAM), 1.76% on VSS
                            (context SRAM), against 1.9%, at 197.4 mW
   flat-timing              fail: setup -7.5 ps at SS in every mode but scan
                            shift; hold met (+3.8 ps at FF), no slew violation
   targets                  fail: 4 of 28 rows, the top's own cells at placement
                            (37,528) and after the tree (46,463, with 10,622
                            hold delay cells apart) and the IR rows over both
                            levels (4.19% and 4.34% from sign-off's figures)
   ======================== =====================================================

Flat timing's only miss is the thirteenth pass's path, from
``u_mbist.slice_start`` into ``u_slice_2``'s ``u_mbist.finishing``
(-9.5 ps there). The top's sign-off meets it at +11.7 ps against the
slice's view. Flat, the data runs 265 ps inside the slice to the
register, whose clock arrives 235 ps after the slice's clock pin, and
the register's setup is 24.5 ps: 54.5 ps in all, where the view gives
38.2 ps of setup at the pin. Between the start register's output and
the pin lie an inverter and seven buffers, 633 ps at SS, and the pin's
slew is 189 ps.

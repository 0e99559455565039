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

3. Second ECO with a setup margin
=================================

The top's sign-off times the BIST start path against the slice's view,
so the top's repairs see it at +11.7 ps. Commit 5493b90 lets a level
give the second ECO a setup margin of its own, and the top repairs
setup there to 35 ps: more than the 21 ps by which flat timing read the
path worse than the view in both passes. Without that setting a level
repairs setup only where it fails, as before.

A trial of the round's repairs on the thirteenth pass's database, with
no route, stopped with signal 11 in ``RepairSetup::setupMoveSequence``
when ``repair_timing`` had its default moves, and in
``RepairSetup::repairSetup`` with ``-sequence sizeup,buffer``. With
gate cloning, pin swaps, buffer removal, the last gasp and both Vt swaps
off it ended. The stage itself, run from the first ECO's database in a
copy of the build folder, then repeated the second ECO's slew and hold
repairs and added:

::

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   final |       0 |       1 |        3 |      0 |     0 |    +0.0% |    0.000 |   -44206.1 |        0.0 |      2 | scan_lockup_4_0/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   repair_eco: repaired: setup 0.0 ps, hold 7.1 ps, 0 slew violations

The 14 endpoints are those under 35 ps. 2 were left, the worst a scan
lockup latch (``scan_lockup_4_0``), which borrows and so reads 0.0 ps.
Of the three buffers, ``rebuffer37611`` takes the start register's
three other loads (a scan input, and two gates in front of the BIST
controller's ``start_previous`` and ``bist_lock``) off its output; the repair
read the pin 32 ps earlier. The others (``rebuffer37610``,
``rebuffer37612``) and a resized NOR gate (``_37229_``) are on other
paths within the margin. 39 nets were touched, and the wires came off
58,503 nets, which were routed again on their guides on twelve threads
from 07:01 to 08:27 (peak 25.8 GB), reading 25,528, 5,375, 4,074, 267,
17, 1, 1 and 0 violations. Its own extraction read:

::

   repair_eco: after: setup 0.0 ps, hold 5.1 ps, 0 slew violations

The slice's stage hashes from the repair stage on, and the top's from
the tree to the first ECO, were brought to the new inputs by hand and
their databases marked newer, since the slice takes the stage's
pass-through branch, which the change leaves as it was; only the top's
second ECO, final stage and GDS ran again.

4. Sign-off of the layout with the margin
=========================================

The same make line, in a checkout of commit 5493b90 whose build folder
held that layout and a copy of the slice's twelfth-pass sign-off,
started no flow stage and ran ``signoff run`` on the top from 08:35 to
09:15:

::

   PASS  gatesim      24 of 24 items passed, 406 s
   PASS  electrical   31 of 31 items passed, 738 s
   PASS  slack        105 of 105 items passed, 742 s
   PASS  lvs          7 of 7 items passed, 869 s
   OPEN  ir           0 of 2 items passed, 1251 s
   PASS  clocks       55 of 55 items passed, 1455 s
   PASS  routing      6 of 6 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 2418 s
   SIGNOFF OPEN cfm_top (not signed off): 28 passed; open: ir

Every check but the IR tool row passed: setup met in every mode and
corner (at SS the two scan lockup latches read 0.0 and +10.1 ps, and
the worst register endpoint +37.5 ps; the BIST start into slice 2 is
not among the five worst paths of ``clk`` that the report lists), hold
+5.1 ps at FF, no slew violation, clock slew 55.6 ps,
57,088 cells and 197.4 mW. The IR figures are those of the tool row,
2.97% on VDD and 3.03% on VSS. runs/signoff.csv holds this run's
figures for the top (``--record``). The final-netlist scan shift passed
6 of 6 chains and March C- passed on all 19 macros.

5. Project checks and hand-off
==============================

.. table:: Project checks, layout with the margin

   ======================== =====================================================
   Check                    Result
   ======================== =====================================================
   flat-timing              pass in every mode and corner: the BIST start into
                            slice 2 at +23.1 ps at SS (-7.5 ps before), hold
                            +3.8 ps at FF, no slew violation
   scan-hops                pass
   check-floorplan-cfm_top  pass, 35 items
   check-floorplan-cfm_slice pass, 27 items
   ======================== =====================================================

``make handoff`` built the views from this layout (three corner
sessions for the top's timing views) and its check passed:

::

   build/handoff/cfm_top.lef: keep-out 73.44 um square at 439.344 292.680 checked on M1 to M7
   build/handoff/cfm_top.gds: cfm_slice placed 4 times, with 980628 instances and 784243 shapes of its own
   HANDOFF PASS, 35 views in build/handoff

6. Slice sign-off and the verdict
=================================

``make signoff-run-cfm_slice SIGNOFF_SLICE_THREADS=6`` ran the slice's
sign-off again on commit 5493b90, on the twelfth pass's slice layout,
from 09:17 to 09:49:

::

   SIGNOFF PASS cfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +34.9 ps, hold +3.8 ps and 38.0 mW, as in the twelfth pass;
runs/signoff.csv holds its figures. Then ``make result-ir-spread
result-targets result-four-state result-split-reset
result-scan-sim-cfm_slice`` and ``make signoff-verdict`` over the same
build folder:

::

   verdict: cfm_slice: SIGNOFF PASS cfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   verdict: cfm_top FAILS: SIGNOFF OPEN cfm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record (status 0)
   verdict: four-state passed
   verdict: split-reset passed
   verdict: scan-sim-cfm_slice passed
   verdict: scan-sim-cfm_top passed
   verdict: bist-sim passed
   verdict: flat-timing passed
   verdict: targets FAILS (status 2, see build/results/targets.log)
   verdict: scan-hops passed
   verdict: ir-spread passed
   verdict: check-floorplan-cfm_slice passed
   verdict: check-floorplan-cfm_top passed
   verdict: FAIL

ir-spread read 1.69% on VDD and 1.76% on VSS, as on the second ECO's
layout. The targets miss 4 of 28 rows: the top's own cells at placement
(37,528) and after the tree (46,466, with 10,622 hold delay cells
apart), and the IR rows over both levels (4.19% and 4.34%), which take
sign-off's one-node figures. The only pending row left is the IR tool
row; flat_timing is removed.

runs/top_fourteenth.png is this layout, drawn by flow/common/picture.py
from its GDS.

7. Not run
==========

This verdict is over one build folder and one commit, but not one
``make signoff`` from a clean checkout: the slice's layout is the
twelfth pass's, and the top's came from the twelfth pass's route
through the first ECO (thirteenth pass) and this second ECO, each run
on the database before it. ``make handoff`` ran from that folder, not
from a clean checkout. The ``signoff run --release`` bars were not run.

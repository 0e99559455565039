.. ======================================================================
.. thirteenth_pass.rst
.. Top timing ECOs on the routed twelfth-pass layout
.. ======================================================================

============================================
Thirteenth pass: the top's timing ECOs
============================================

The twelfth pass left the top routed with hold -21.3 ps at FF on 7
endpoints, 8 slew pins over the limit and one clock pin at 72.0 ps
(runs/twelfth_pass.rst). This pass mends them on the routed database,
as the slice's timing ECO does, and keeps every earlier stage of both
levels. It ran in main's checkout on 15 cores from 00:03 UTC on commit
5117fd2, beside work on the bench.

1. What changed
===============

* The top's timing ECO is on (flow/cfm_top/eco.tcl). It repairs slew to
  10% under the limit and hold to a margin of 5 ps on the stage's own
  extraction, puts a BUFx4 beside each register clock pin over 70 ps at
  SS, adds no port buffers, and routes every net again on its guides
  at twelve threads.
* The ECO finds a register's instance through the timing graph (commit
  5117fd2). Its first run at the top stopped with ``invalid command
  name "NULL"`` on ``u_release.access_data[55]``, whose name the
  database holds escaped (``access_data\[55\]``). The slice's run met
  no such register, so its stage hashes were brought to the new
  commit's inputs and its databases marked as newer; the top's earlier
  stages likewise.

2. First ECO at the top
=======================

The stage's extraction read the twelfth pass's sign-off figures
exactly. Its repairs put in 7 clock buffers (the access_data registers
over 70 ps), resized 4 cells and added 18 buffers on 19 nets for 23 slew
violations, and added 8 hold buffers, which took hold from -19.9 ps to
+5.1 ps on the repair's own figures. 68 nets were touched. The reroute of
58,460 nets on their guides ran from 00:06 to 01:50 on twelve threads
and read 32,436, 5,651, 4,432, 235, 22, 7, 6, 6 and 0 violations (peak
25.6 GB), against 2 h 00 min for the twelfth pass's detailed route.

::

   timing_eco: before: setup 0.0 ps, hold -21.3 ps, 8 slew violations
   timing_eco: after: setup 0.0 ps, hold -7.1 ps, 9 slew violations

``signoff run`` on the top (``make -k -j3 -o signoff-run-cfm_slice
signoff-run-cfm_top final-scan-sim-cfm_top final-bist-sim``, the slice's
run of the twelfth pass kept) ran from 01:53 to 02:54 on eight jobs:

::

   PASS  gatesim      24 of 24 items passed
   OPEN  electrical   16 of 31 items passed
         fail slew/func/SS: 9 pins over; worst _34573_/A2 0.481 ns (at most 0.32)
   OPEN  slack        100 of 105 items passed
         fail hold/func/FF: -0.007115 ns (at least 0), u_regs.send_wdata[57]$_SDFFE_PN0P_/QN to
         u_release.access_data[57]$_DFFE_PP_/D; 2 of 21282 endpoints miss, by 0.008207 ns in all
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row cfm_top:lvs: remove the row
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.9653 % (at most 1.9), 20.8 mV at u_slice_0 (129.216, 148.737)
   FAIL  clocks       55 of 56 items passed
         fail pending/*: nothing fails under the pending row cfm_top:clocks: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row cfm_top:routing: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL cfm_top (not signed off): 23 passed; failed: routing, lvs, clocks; open: ir, slack, electrical

Routing, LVS and clocks failed only on their pending rows, which had
nothing left to hold: the router's patches are in the GDS, DRC passes
(3 of 3, 62 minutes) and no register clock pin is over 60 ps at TT.
Setup met in every mode and corner, at 197.4 mW. runs/signoff.csv holds
this run's figures for the top (``--record``). The final-netlist scan
shift passed 6 of 6 chains and March C- passed on all 19 macros.

The two misses that are left came from the ECO itself:

* Hold -7.1 ps and -1.1 ps at FF on ``u_release.access_data[57]`` and
  ``[49]``, from the register block's ``send_wdata``. Their clock now
  arrives through the new clock buffers, 85 ps after the launching
  register's, and the repair timed the buffers' nets with no wire.
* 9 slew pins on 4 nets of ``u_return_2``'s skid register, up to 481 ps
  at SS. The slew repair put BUFx2 buffers (``wire37581`` to
  ``wire37585``) about 175 um north of their loads, which they drive
  over 37 to 51 fF of wire.

The cause of both is the same. The ECO reads the extraction, and no
estimate, so each net that a repair makes or changes is timed with no
wire (``EST-0027 no estimated parasitics. Using wire load models`` in
the stage's log). On the same database, placement estimates for every
net read 363 slew violations against the extraction's 9, so they cannot
replace the extraction as a whole.

3. Second ECO
=============

Commit 50deff7 adds a stage ``7_4_repair`` after the timing ECO
(flow/common/repair_eco.tcl, settings in flow/cfm_top/repair.tcl). It
opens the database written before any extraction, sets placement
estimates as the source and then reads the first ECO's extraction, so
that each net a repair changes is estimated and every other net keeps
its extracted wire. It repairs slew and hold and takes the wires off
only the touched nets. A level without the settings file writes the
first ECO's database again (the slice). Its repairs at the top:

::

   repair_eco: before: setup 0.0 ps, hold -7.1 ps, 9 slew violations
   repair_eco: repaired: setup 0.0 ps, hold 7.1 ps, 0 slew violations

with 15 buffers on 9 nets (BUFx12f and BUFx16f at both ends of the
long nets), one resized buffer and 2 hold buffers, 30 nets touched.
The first run stopped 3.5 minutes into the router's first pass with
``DRT-1231 Pin u_regs.done_count\[15\]$_SDFF_PN0_/SE does not have
access point``, on a net the repairs had not touched. Commit 3173422
takes such a net's wires off and routes again.

Each retry met another untouched net's scan enable pin further into
the router's first pass, with more violations open at each stop:

.. table:: Reroute of the touched nets, second ECO at the top

   ======= =============================================================== ===============
   Attempt Stopped at (DRT-1231)                                           Open violations
   ======= =============================================================== ===============
   1       ``u_regs.done_count[15]`` SE, net ``scan_en_tree_0_270``        130 at 10%
   2       ``u_spill_stage.skid_beat[201]`` SE, net ``scan_en_tree_0_202`` 569 at 40%
   3       ``u_release.u_records.g_entry[1].entry_q[9]`` SE                1,319 at 70%
   ======= =============================================================== ===============

The run was stopped in its third attempt. Commit c93c5fd has the top
take the wires off every net after the repairs and route them again on
their guides, as its first ECO does. That run, in a copy of the build
folder, made the same repairs, took the wires off 58,515 nets and
routed them from 03:56 to 05:22 on twelve threads (1 h 23 min, peak
25.0 GB), reading 32,352, 5,830, 4,554, 229, 12, 2, 2 and 0 violations.
Its own extraction after the route read:

::

   repair_eco: after: setup 0.0 ps, hold 4.9 ps, 0 slew violations

with 57,085 cells. Its sign-off was started at 05:28 on commit a286190
and had not ended when this record was written, so this layout is not
judged here.

The slice takes the stage's other branch, which writes its first ECO's
database again before any extraction. Each change to the stage changed
the slice's stage hashes, so the slice's new stage was run (a copy of
its database), its later hashes and the top's were brought to the new
commit's inputs, and their databases marked as newer. The slice's
layout and its sign-off of the twelfth pass stand.

4. Project checks
=================

The project checks ran on this pass's layout after its sign-off, each
with ``make result-CHECK``. The scan hop check, both floorplan checks
(27 and 35 items) and the final-netlist scan shift and March C- passed.
The table gives the rest.

.. table:: Project checks, thirteenth pass layout

   =================== ======================================================
   Check               Result
   =================== ======================================================
   ir-spread           pass: 1.69% on VDD (release SRAM), 1.76% on VSS
                       (context SRAM), against 1.9%, at 197.4 mW
   flat-timing         fail: setup -9.5 ps at SS, hold -7.1 ps at FF (2
                       endpoints), 9 slew pins at SS and 2 at FF
   targets             fail: 4 of 28 rows, the top's own cells at placement
                       (37,528) and after the tree (46,447, with 10,621 hold
                       delay cells apart) and the IR rows over both levels
                       (4.19% and 4.34% from sign-off's figures)
   =================== ======================================================

Flat timing's hold and slew misses are the block sign-off's. Its setup
miss runs from ``u_mbist.slice_start`` into ``u_slice_2``'s
``u_mbist.finishing`` register, the path that the twelfth pass's global
route left at -20.8 ps to the slice's pin. The top's sign-off times it
against the slice's view and meets it; flat, through the slice's own
clock tree, it misses by 9.5 ps. The targets script takes the IR drop
from sign-off, whose figure is the tool row's, so its IR rows read the
one-node model.

5. Not run
==========

The slice's sign-off was not run again: its layout is the twelfth
pass's. The second ECO's layout has no sign-off, flat timing or project
checks in this record. ``make handoff`` was not run. The IR drop of the sign-off is
the tool row's one-node model; ``make ir-spread`` stands in for it. The
second ECO's figures are its stage's own (Section 3).

.. ======================================================================
.. eleventh_pass.rst
.. Second layout of the repaired RTL, both levels signed off once
.. ======================================================================

===========================================
Eleventh pass: second layout of the repairs
===========================================

``make signoff`` ran in a clean clone of main from 11:38 UTC on 15 cores,
on commit d45bd69, which holds every RTL repair, the slice's frozen
outline and three flow changes made from this pass's own first stages
(Section 2). Both levels reached GDS and ``signoff run``, and neither
was signed off. A timing ECO trial on the routed slice (Section 5), the
CI run and the bench runs of two test changes shared the machine with
it.

1. Stages reached
=================

The following table gives the figures of each stage. Setup is at SS and
hold at FF, from each stage's own report, except the sign-off rows. Cells
are placed standard cells without taps, fill or macros.

.. table:: Eleventh pass by stage

   ======== ================ ========== ======== ========== ======== ===========================
   Level    Stage            Setup ps   TNS ps   Hold ps    Cells    Other
   ======== ================ ========== ======== ========== ======== ===========================
   slice    placement        +60.5      0        +18.2 (SS) 55,717   die 190.08 x 135.54 um
   slice    clock tree       +18.0      0        +1.9       61,398
   slice    global route     +10.8      0        +9.0       61,629   0 overflow
   slice    detailed route   \-         \-       \-         61,629   0 violations after pass 6
   slice    sign-off         +30.4      0        -0.8       61,629   SIGNOFF FAIL
   top      placement        +99.2      0        +19.6 (SS) 37,528
   top      clock tree       0.0        0        -103.1     51,070
   top      global route     -46.6      -493.8   -19.3      55,380   0 overflow
   top      detailed route   \-         \-       \-         55,380   0 violations
   ======== ================ ========== ======== ========== ======== ===========================

The slice's detailed route ran from 11:45 to 12:04 on twelve threads,
with 23,965 violations after its first pass, then 3,183, 2,251, 51, 2, 2
and 0, and a peak of 13.5 GB. The tenth pass's route of the same RTL took
2 h 48 min, peaked at 30.1 GB and ended at 9 violations. The top's
detailed route ran from 13:12 to 14:36 (1 h 24 min) and ended at 0
violations.

2. Changes made during the pass
===============================

The tenth pass's 9 violations all lay at the root net of a gated clock
branch, which the tree builder gives a non-default rule of double
spacing: 480 such nets of 5 to 17 pins over 10 to 70 um in the slice.
Commit 4520f40 builds the slice's tree with ``-apply_ndr none`` and lets
its router run to pass 12.

The first global route after that change skipped its setup repair, since
no slack was negative, and ended at -2.3 ps after 184 hold buffers
(``res_ready`` into ``u_match.retire_arrived[1]``, whose branch is 66 ps
early against the mean clock arrival that the port budgets count from).
Commit 84d0054 repairs setup to 15 ps over the estimates wherever a slack
is under that margin. That repair then crashed with signal 11 in
``rsz::RepairSetup::setupMoveSequence``, as the top's had with the
threshold-voltage swap moves, and commit d45bd69 gives the slice the
top's repair options. The repair took the worst setup from +1.5 ps to
+18.5 ps before the hold buffers, and the stage ended at +10.8 ps.

3. Slice sign-off
=================

``signoff run`` on the slice ran from 12:06 for 45 minutes on four jobs
and gave SIGNOFF FAIL with 25 checks passed and three failed:

::

   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 7 pins over; worst place4186/A 0.3248 ns (at most 0.32)
   FAIL  slack        68 of 72 items passed
         fail hold/func/FF: -0.000838 ns (at least 0), u_output.g_entry[3].data_q[36]$_DFF_P_/QN
         to u_match.table_valid[319]$_SDFF_PN0_/SI; 1 of 34137 endpoints miss
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=exhaust,waiting_post,cancel_slot: fails from seed3: ERROR at 30604.812 ns:
         model holds 1 steps in slice 1 before the cancel after the last line

The 7 slew pins are over the 320 ps limit by 0.1 to 4.8 ps, and the one
hold miss is a scan hop by 0.8 ps. Setup met by 30.4 ps. DRC, LVS,
equivalence, IR drop, power, routing, crossings, clocks and the bench
passed, and the die area (25,763 um2) met its goal.

The gate-level failure is in the bench, not in the netlists. The RTL
fails the same way from the same start (Verilator with
``+verilator+rand+reset+2 +verilator+seed+3``), and the design and the
reference model agree throughout. The ``exhaust`` part of the run sends
a fragment to the key that a post has just evicted, so that key parks
again, and nothing completes it. From the third start the ``cancel_slot``
part draws the same slice, and its check that the slice holds no step
before the cancel after the last line finds that step. Commit ec5ae1f
posts and completes the parked key within ``exhaust``, with no check
removed. The run then passed from seeds 1 to 5, 8 and 11 and from all
ones on the RTL, and from seeds 1 to 3 and all ones on the slice's
synthesized netlist of this pass. The final netlists and the whole
gate-level check have not been run with the new bench.

4. Top sign-off
===============

``signoff run`` on the top ran from 14:46 for 65 minutes on eight jobs,
beside the ECO trial and the CI run, and gave SIGNOFF FAIL with 23
checks passed, gatesim, slack and levels failed, and ir, clocks and
electrical open on their pending rows:

::

   FAIL  slack        101 of 105 items passed
         fail setup/func/SS: -0.063541 ns (at least 0), u_slice_1/cfg_ready to
         u_command.cfg_valid[2]$_SDFFE_PN0P_/D; 35 of 21261 endpoints miss, by 0.5845 ns in all
   FAIL  levels       0 of 1 items passed
         fail cfm_slice: .../signoff/cfm_slice/report.json says FAIL
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.9614 % (at most 1.9), 20.7 mV at u_slice_0 (129.216, 148.737)
   OPEN  clocks       50 of 55 items passed
         fail slew/func/TT: 61.749 ps (at most 60), u_release.access_data[55]$_DFFE_PP_/CLK; 1 of 9451 pins over
   OPEN  electrical   16 of 31 items passed
         fail slew/func/SS: 40 pins over; worst _29367_/A2 0.7027 ns (at most 0.32)

The following table groups the 35 setup endpoints by start and end.

.. table:: Top setup misses by path

   ============================================== ========================================= =========
   From                                           To                                        Endpoints
   ============================================== ========================================= =========
   ``u_regs.index_q``                             ``u_command.cfg_key``, ``cfg_op``         16
   ``u_mbist.u_controller.bist_ce``               context SRAM write data                   13
   ``u_slice_1/cfg_ready``                        ``u_command.cfg_valid``                   4
   ``u_mbist.slice_start``                        ``u_slice_2/mbist_start``                 1
   ``u_command.cfg_key``                          ``u_post.g_entry``                        1
   ============================================== ========================================= =========

The ``cfg_ready`` path leaves the slice 555 ps after the slice's clock
pin, as its view gives it, and then crosses the top through BUFx2
repeaters that drive 37 to 40 fF each (95 ps, then a 170 ps AO22 on a
263 ps edge). The BIST path runs through four BUFx3 in a row and a hold
delay cell. The top's global route stage had repaired setup to 0.0 ps,
and the stage ended at -46.6 ps after its hold repair, legalization and
incremental route; where those 47 ps were lost has not been read. Hold
met in every mode and corner (+5.0 ps at FF), scan capture included,
and the port buffers now pass: every electrical item that fails is
slew. The slice view's ``cfg_ready`` and the 40 slew pins have not been
read net by net.

The final-netlist scan shift (8 of 8 slice chains, 6 of 6 top chains),
March C- through the TAP (19 macros) and the four-state reset simulation
(744 checks) passed. ``runs/signoff.csv`` was not taken from this pass and
still holds release 1.0's figures.

5. Timing ECO trial
===================

The timing ECO stage ran on a copy of the routed slice in a scratch
clone. Its extraction read what sign-off read (setup +20.6 ps on its own
corners, hold -0.8 ps, 7 slew pins), and its edits touched 10 nets. Its
router pass over the routed database then read 2,934,108 violations at
the end of its first pass (14:38), and the run was stopped, the same
behavior as the earlier ECO trials. Commit 673c376 lets a level take the
wires off every net after the edits and route the block again on its
guides. Run so on six threads beside the top's sign-off, the stage took
the wires off 61,189 nets, and the route read 24,092, 3,160, 2,238 and
then 0 violations (15:37). Its own extraction then read:

::

   timing_eco: before: setup 20.6 ps, hold -0.8 ps, 7 slew violations
   timing_eco: after: setup 22.1 ps, hold 3.8 ps, 0 slew violations

The ECO stage is outside the chain of stages, so ``make signoff`` does
not take it. In the scratch clone its database was copied by hand over
the route ECO stage's, the finish and GDS stages ran on it, and
``signoff run`` on the slice (commit b65d473, with the fixed bench, five
jobs, from 15:43) gave 28 checks passed and one failed:

::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  record       13 of 16 items passed
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): ...
         fail power_mw: 38.035, recorded as 36.705 (within 0.734)
         fail setup_slack_ns: 0.03491, recorded as 0.010797 (within 0.0235)
   SIGNOFF FAIL cfm_slice (not signed off): 28 passed; failed: record

Setup met by 34.9 ps and hold by 3.8 ps, DRC, LVS, equivalence, IR drop
and every other design check passed, and the gate-level check passed all
24 runs with the fixed bench. The record check fails because the run
compared its figures with runs/signoff.csv, which holds release 1.0's,
and was not started with ``--record``, as ``make signoff`` starts it.

The figures below show both levels' final GDS, drawn by ``make
picture-LEVEL`` (flow/common/picture.py) from this pass's build.

.. figure:: top_eleventh.png

   Top after its detailed route: the four slices in the northwest, the
   band under them and the east column.

.. figure:: slice_eleventh.png

   Slice after its detailed route: the SRAM columns at the west and east
   edges and the logic between and under them.

6. Not run
==========

The project checks after both sign-off runs (flat timing, the targets
script, the scan hop check and both floorplan checks) had not ended when
this record was written, and ``make handoff`` was not run. The top's
gate-level check has not run with the fixed bench, and the top has not
been laid out or signed off again with the slice's ECO.

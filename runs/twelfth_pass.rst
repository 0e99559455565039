.. ======================================================================
.. twelfth_pass.rst
.. Slice with its timing ECO in the chain, top laid out again against it
.. ======================================================================

===========================================================
Twelfth pass: the slice's ECO in the chain, the top again
===========================================================

``make signoff`` ran in main's checkout from 19:02 UTC on 15 cores, on
commit 2b9387a, with the build folder of the eleventh pass (commit
d45bd69) copied in. Each stage is redone when its inputs' content
changes, so the slice ran again from its new timing ECO stage and the
top from its clock tree; every earlier stage's database is the eleventh
pass's (runs/eleventh_pass.rst). The CI run of the same commit and the
own IR check's runs on the eleventh pass's top shared the machine with
it.

1. What changed
===============

* The timing ECO (flow/common/timing_eco.tcl) is a stage of the chain
  between the route ECO and finish (``7_3_timing``). At the slice it
  repairs slew, setup and hold on its own extraction, takes the wires off
  every net and routes the block again on its guides. At the top it is
  off, and the stage writes the route ECO's database again after one
  extraction.
* The top's estimates scale every routing layer's wire capacitance, and
  the placement estimate's signal wire, by 1.15, and the top repairs
  setup to a margin of 25 ps (flow/cfm_top/routing.tcl). Section 2 gives
  the reading behind both.

2. Why the top's estimates were scaled
======================================

The eleventh pass's global route ended at -46.6 ps of setup, and its
sign-off read -63.5 ps. A fresh global route of that stage's database
read 0.0 ps on the same estimates, and the same session with sign-off's
SS extraction read back -63.5 ps, so the estimates, not the route that
followed them, hid the misses. On the worst path, from ``u_slice_1``'s
``cfg_ready`` into ``u_command.cfg_valid[2]``, the estimates met setup
by 123.9 ps: the path runs 150 um west from the slice's pin, 157 um north
to an AO221 in the row channel, and 140 um back south, and its two BUFx2
repeaters drove 27.2 and 23.8 fF on the estimates and 39.6 and 36.7 fF in
the extraction. The table compares each net's wire capacitance, the
net's capacitance less its pins', in the two.

.. table:: Extracted over estimated wire capacitance, eleventh pass top

   ======================= ======= ======== ============== ==============
   Estimated wire (fF)     Nets    Median   Lower decile   Upper decile
   ======================= ======= ======== ============== ==============
   0.5 to 5                22,602  0.98     0.66           1.22
   5 to 10                 7,909   1.08     0.82           1.26
   10 to 20                6,564   1.09     0.85           1.30
   20 to 40                3,532   1.15     0.82           1.37
   40 and more             37      1.09     0.97           1.17
   ======================= ======= ======== ============== ==============

Over the whole top the extraction held 305.5 pF of wire against 283.8 pF
estimated (1.08). The scale is the median of the nets of 20 to 40 fF, on
which the long paths run, and the margin covers part of the spread above
it. The paths that missed at sign-off by the most lie further out than
the upper decile, so the scale alone is not expected to close them.

3. Slice
========

The slice's stages up to its route ECO were the eleventh pass's. Its
timing ECO stage ended at 18:39, on six threads. Its own extraction read
the eleventh pass's misses, its repairs found 3 slew violations and 2
hold endpoints and touched 10 nets, and the reroute of every net on its
guides read 24,092 violations after its first pass and 0 at its end
(31 min 44 s, peak 14.4 GB):

::

   timing_eco: before: setup 20.6 ps, hold -0.8 ps, 7 slew violations
   timing_eco: after: setup 22.1 ps, hold 3.8 ps, 0 slew violations

These are the figures of the eleventh pass's scratch run, as expected of
a stage whose thread count is pinned. The first ``signoff run`` of this
pass (from 19:03) passed every design check and failed slack and
electrical only because the pending rows cfm_slice:slack and
cfm_slice:electrical had nothing left to hold ("nothing fails under the
pending row ... remove the row"). With both rows removed (commit 5ad8562)
the run from 20:08, four jobs beside the top's global and detailed
route, gave:

::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup met by 34.9 ps and hold by 3.8 ps at 137,950 timed endpoints, at
38.0 mW, with 61,634 cells and a die area of 25,763 um2. runs/signoff.csv
holds this run's figures (``--record``); its top rows are still release
1.0's, since the top's run was stopped before its record.

.. figure:: slice_twelfth.png

   Slice after its timing ECO's reroute, drawn by ``make
   picture-cfm_slice``: the SRAM columns at the west and east edges and
   the logic between and under them.

4. Top
======

The top ran again from its clock tree against the mended slice's views.
Setup is at SS and hold at FF, from each stage's own report; cells are
placed standard cells without taps, fill or macros.

.. table:: Top by stage, eleventh and twelfth pass

   ================ ================== ================== ===================
   Stage            Eleventh pass      Twelfth pass       Cells (eleventh,
                    setup / hold ps    setup / hold ps    twelfth)
   ================ ================== ================== ===================
   clock tree       0.0 / -103.1       0.0 / -1.4         51,070, 52,498
   global route     -46.6 / -19.3      -20.8 / +0.6       55,380, 57,035
   detailed route   0 violations       0 violations       55,380, 57,035
   ================ ================== ================== ===================

The global route stage's setup repair started from 176 endpoints under
the 25 ps margin on the scaled estimates and ended with 2 left, both
lockup latches, whose slack is the time they borrow (34 cells resized,
15 buffers, 2 clones). After the hold
repair (21 resized cells, 20 hold buffers), legalization and the
incremental route, one endpoint read -20.8 ps: ``u_mbist.slice_start``
into ``u_slice_2/mbist_start``, over six repeaters to the slice's pin
with a 164.7 ps edge there. The eleventh pass's stage had ended at
-46.6 ps with a TNS of -493.8 ps. The stage took 66 minutes. The top
ended it with 57,035 cells, 1,655 more than in the eleventh pass (1,428
more after the tree).

The detailed route ran from 20:32 to 22:33 on twelve threads, beside
the slice's sign-off, and read 31,792, 5,850, 4,512, 277, 19, 13, 13 and
0 violations (peak 22.9 GB), against 1 h 24 min in the eleventh pass.

The timing ECO stage is off at the top. Its first run stopped with
``invoked "return" outside of a proc`` after writing its database, since
openroad does not source a stage's script; commit abcc27c ends that
branch with ``exit``. That branch is the one the slice does not take, so
the slice's stage and the top's earlier stages were not run again: their
hash files were brought to the new commit's inputs and their databases
marked as newer, and only the top's ECO stage ran again. Its extraction
read:

::

   timing_eco: before: setup 0.0 ps, hold -21.3 ps, 8 slew violations

with the flow's constraints, whose port budgets differ from sign-off's
(the flow's final report of the eleventh pass's slice read hold -40.9 ps
where sign-off read -0.8 ps).

``signoff run`` on the top ran from 22:45 on eight jobs, beside the
top's final-netlist scan shift (6 of 6 chains passed) and March C- (19
macros passed). It was stopped at 23:24, after its routing check and
before DRC, levels, goals and the record, once the cause of the routing
and LVS failures had been found (below). Its results up to then:

::

   PASS  gatesim      24 of 24 items passed
   OPEN  electrical   16 of 31 items passed
         fail slew/func/SS: 8 pins over; worst place11681/A 0.4155 ns (at most 0.32), place14702/A 0.4092 ns
   OPEN  slack        100 of 105 items passed
         fail hold/func/FF: -0.02133 ns (at least 0), u_mbist.u_controller.bist_ce$_SDFF_PN0_/QN to
         u_release.g_macro[1].u_table.g_wide.u_sram.u_macro/addr_in[3]; 7 of 21282 endpoints miss
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at
         132.816 2.817 um, on M2 at 132.816 4.203 um, on M2 at 128.814 7.677 um, ... and 3 more
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.9653 % (at most 1.9), 20.8 mV at u_slice_0 (129.216, 148.737)
         fail drop/VSS: 3.0319 % (at most 1.9), 21.2 mV at u_slice_2 (129.216, 295.893)
   OPEN  clocks       50 of 55 items passed
         fail slew/func/TT: 72.021 ps (at most 60), u_release.access_data[55]$_DFFE_PP_/CLK; 1 of 9451 pins over
   FAIL  routing      5 of 20 items passed
         fail rules/Min_Area/M2: 33742 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Setup met in every mode and corner: the 35 endpoints of the eleventh
pass, through ``cfg_ready``, the register block's index and the BIST
enable, all pass. Hold misses by 21.3 ps at FF on 7 endpoints in every
mode, from the BIST enable ``u_mbist.u_controller.bist_ce`` into the
release SRAMs' ``addr_in``: the setup repair put a rebuffer
(``rebuffer36497``, BUFx3 in SLVT) at the head of that net, and the
SRAMs need 50 ps of hold. The global route stage read hold +0.6 ps on
its estimates, whose scaled capacitance makes data paths slower and so
hold better than in the extraction, and the hold repair did not touch
these paths. The scale serves setup only, and hold needs its own margin
for it; that has not been tried. Slew fell from 40 pins up to 702.7 ps to
8 up to 415.5 ps at SS, not read net by net. Gate level passed 24 of 24
with the bench fixed in the eleventh pass.

The routing and LVS failures come from the top's timing ECO stage, which
is off there: it wrote its database after its extraction, and
``extract_parasitics`` drops the router's patch wires, as the routing
check's note says. The 8 M2 wires missing from the GDS and the 33,742 M2
minimum-area markers are those patches. Commit 22a7525 writes the
database before the extraction when the ECO is off; the slice's branch
writes its database after its reroute, as before, and its routing and
LVS passed. The top's stages from the ECO on have not been run again
with the mend, so the top's routing, LVS and DRC are not judged on this
pass.

.. figure:: top_twelfth.png

   Top after its detailed route, drawn by ``make picture-cfm_top``: the
   four slices in the northwest, the band under them and the east column.

5. IR drop at the top
=====================

Sign-off's IR drop at the top has read about 3% since the bump feed was
adopted, always at a slice's node. OpenROAD's ``write_pg_spice``, run on
the eleventh pass's top with sign-off's feed points and powers, showed
why: the solver gives each slice one node at its centre, joined by one
1 mOhm resistor to the middle of each of the slice's 25 M6 supply pins,
so each slice's 38 mW enters the top's grid at 25 points on one column.
The slice draws it along the whole length of those pins, through every
M7 strap that crosses them.

``make ir-spread`` (scripts/ir_spread.tcl) is the project's own check
for this. It reads the top's final database, feeds each net at the points
of signoff/cfm_top_bumps.toml, gives the slices, SRAMs and the top's own
cells the power of the two sign-off runs, and cuts each slice supply pin
into pieces at the 5.4 um pitch of the M7 straps, each piece joined to
the slice's node like the whole pin. On the eleventh pass's top
(196.9 mW):

.. table:: Top IR drop, eleventh pass layout

   ========================== ======= ======= ===========================
   Slice pins                 VDD     VSS     Worst node
   ========================== ======= ======= ===========================
   whole (sign-off's model)   2.95%   3.03%   u_slice_0, u_slice_2
   cut at 5.4 um              1.69%   1.77%   release and context SRAMs
   ========================== ======= ======= ===========================

With the pins whole the check reads sign-off's figures (2.96% and 3.03%)
within 0.01 point, and ``make check-ir-spread`` requires that it fails
so. With the pins cut, the worst nodes move to the SRAMs, whose current
the solver also hangs on one node each; that is left as it is, so the
figure errs high. The twelfth pass's sign-off read 2.97% and 3.03% on the
same grid. cfm_top:ir is now a 'tool:' row.

6. Not run
==========

The top's timing ECO stopped ``make signoff`` before the top's sign-off
run, and the run was stopped when it had gone on to the project checks.
The top's sign-off run, its final-netlist scan shift and March C- were
started again by hand once the stage was mended (``make -k -j3 -o
signoff-run-cfm_slice signoff-run-cfm_top final-scan-sim-cfm_top
final-bist-sim``). Flat timing, the targets script, the scan hop check
and both floorplan checks were not run on this pass's layout, and
``make handoff`` was not run.

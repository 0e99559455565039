.. ======================================================================
.. fourth_pass.rst
.. Slice sign-off, top stage strips, slice slew repair, routed ECO
.. ======================================================================

=============
Fourth pass
=============

This pass continued the third pass's build folder (a clone of commit
d29385a, pulled to d95ce27), where a stage runs again only when the
content of its inputs changed. It is not a clean-checkout pass. Timing is
at SS for setup and FF for hold, with 5% derates and the specification's
uncertainty. Every figure below names the run that made it.

1. Slice sign-off run
=====================

``make signoff-cfm_slice`` found every slice stage up to date and ran
``signoff run --record`` on the layout routed at commit d29385a (third
pass record), with eight jobs, in 25 minutes. It was the first sign-off run
of the closure layout.

.. table:: Slice sign-off run, layout of commit d29385a

   ============ ==================================================================
   Check        Result
   ============ ==================================================================
   slack        every mode and corner met: setup +9.9 ps, hold +3.5 ps; the check
                failed only because its pending row no longer covered a miss
   clocks       met; failed only on its pending row, as slack did
   electrical   66 pins over the 320 ps slew limit at SS (2 at TT), up to
                521.2 ps on ``scan_lockup_4_0/D`` (open, pending row)
   others       24 checks pass, among them DRC, LVS, equivalence, RTL matching,
                gate-level simulation, crossings, IR drop, power, routing,
                coverage and mutants
   ============ ==================================================================

The slack and clocks rows were removed from the pending list (commit
3c114fd), so the same layout now fails only on electrical. The run's
figures were in runs/signoff.csv at that commit: power 36.7 mW, wire
588,252 um, cell area 11,246 um2. The scan shift simulation on the final netlist passed on
all 8 chains, shift and capture (``make final-scan-sim-cfm_slice``).

The worst of the 66 slew pins are the lockup latches' D pins, at the ends
of the chains as they were joined again by leaf after the tree; the
others are scan inputs, QN outputs of flops whose nets also carry a scan
hop (queue entries, sum chunks), and the gates and buffers on such nets.
The list was read, not traced net by net. No stage after the tree repaired slew on the slice, and its
global route already showed 13 of those pins over the limit
(``scan_lockup_4_0/D`` at 556.9 ps on the global route's estimates).

2. Slice slew repair after the global route
===========================================

A repair_design in the tree stage, after the stitching (the top's
``repair_after_tree``), stopped with signal 11 in
``rsz::RepairDesign::repairDriver`` on the pin of a cell that the
stitching had removed. The repair therefore runs in the global-route
stage, a session of its own, with every clock net held
(``groute_slew_margin``, slice only; commit 1a9f641). Both trials ran the
global-route stage on the slice's tree of commit d29385a:

.. table:: Slice global route with slew repair

   ===================== ============ ============ ============ ==============
   Run                   Buffers      Pins over    Setup (ps)   Hold (ps)
   ===================== ============ ============ ============ ==============
   no repair (d29385a)   0            13           +2.6         +6.9
   repair, no margin     17 on 6 nets 2 (365 ps)   +0.9         +7.4
   repair, 20% margin    70 on 28     0            +0.4         +4.1
   ===================== ============ ============ ============ ==============

The margin covers the gap between the global route's estimates and the
extracted wires: pins that the estimates kept under the limit read up to
357.8 ps at sign-off, 12% over it (``u_buffer.g_sum[0].chunk_q[44]``'s
scan input). The 20% run has 60,490 cells against 60,416.

The slice was then routed again from that global route. The stages before
it were copied from the build folder, their hashes written for commit
1a9f641 and their databases dated after them, so that ``make`` ran only
the detailed route and the stages after it; the tree stage was not run
again for that commit, whose tree-stage changes only move a procedure to
a file of its own and set a variable that the tree stage does not read.
The detailed route (twelve threads, beside the top's) ended with no
violation after pass 6, in 2 h 23 min:

.. table:: Slice detailed route, commit 1a9f641

   ====== ============= ========= ============================
   Pass   Violations    Minutes   Third pass (commit d29385a)
   ====== ============= ========= ============================
   0      30,010        31        29,378
   1      4,766         37        4,916
   2      3,816         27        3,822
   3      253           19        229
   4      55            7         40
   5      4             16        8
   6      0             5         0
   ====== ============= ========= ============================

``make signoff-cfm_slice`` then ran the route ECO (nothing to reroute),
filler, the final reports and the GDS, and ``signoff run --record``:
26 checks passed, among them slack (setup +10.8 ps, hold +2.6 ps in every
mode and corner), electrical, clocks, DRC, LVS, equivalence, RTL
matching, gate-level simulation, crossings, IR drop and mutants. It
failed only because the electrical pending row no longer covered a miss.
The scan shift simulation on this final netlist passed on all 8 chains.

With that row removed from the pending list, ``signoff run --record`` ran
again on the same layout (eight jobs, 31 minutes), in a checkout beside
the locked limits so that the lock was compared too, and gave SIGNOFF
PASS: 28 checks passed, the lock among them, and the rest were not
applicable (frozen, antenna, rebuilt, levels, faults, record). Its
figures are in runs/signoff.csv: setup +10.8 ps, hold +2.6 ps, power
36.7 mW, wire 588,530 um, cell area 11,256 um2. This is the first SIGNOFF
PASS of either level; it is not of a clean checkout. A comment in the
slice's routing settings was reworded after the run (the commit after
this record's first version); the layout is of commit 1a9f641.

3. Top stage strips
===================

The third pass's top route was crowded in the band (third pass record).
Counted in 10 um tiles at placement, the output register's 3,208 cells
stood in 14 um of its 24 um strip at up to 97% cell density, and one tile
of the strip that both return stages of the east column shared held 181
registers. The strips mapped a stage's members linearly from their extent
after global placement, so a few far members squeezed the rest against one
edge. Now each member keeps its order in x and in y and is spread evenly
by rank, the north slices' return stages take the row below the south
slices', and the spill and command registers the third row (commit
6a78b41). The strips then stand at 8.2% to 9.5% cell area (return
stages), 22.3% (spill and command) and 29.6% (output).

.. table:: Top, third pass against this pass (commit 6a78b41)

   ========================== ================== ==================
   Figure                     Third pass         This pass
   ========================== ================== ==================
   cells at placement         38,644             39,691
   placement setup            +34.8 ps           +34.7 ps
   band tile density, worst   97%                74%
   tree: setup, hold          -31.4, +6.5 ps     -15.0, -23.2 ps
   mean clock arrival at SS   720.6 ps           820.2 ps
   global route overflow      0 after 15 passes  0 after 20 passes
   global route setup, TNS    -315.9, -53,571 ps -271.3, -14,371 ps
   global route hold          -144.1 ps          -133.3 ps
   detailed route, pass 0     62,253 (50 min)    45,030 (24 min)
   detailed route, pass 1     33,474 (89 min)    15,106
   ========================== ================== ==================

The tree's hold miss is at the in_data ports into ``u_ingress.e0_data``
(-23.2 ps at FF), where the third pass's tree met hold; the mean arrival
rose by 100 ps with the strips spread over the band. The worst setup
after the global route is now the ingress's ``e1_data`` into the spill
queue's entries (-271.3 ps) and the return stage's skid gate enable
(-237.7 ps). The global route's first pass overflowed only at x 260 to
310 um, y 60 to 80 um, where the spill queue's entry clock trees and the
ingress banks cross the channel under the east column; the spill queue's
entries stand from x 256 to 460 um and up to y 208 um in the east column,
with their clock gates' trees spread as far. The layout picture
(runs/top_strips.png, written by flow/common/map_picture.py from the
global route's database) shows the strips in colour and that overflow in
red.

The top's detailed route (twelve threads, beside the slice's from its
pass 1 on) ran its eleven passes in 3 h 8 min and ended with 220
violations:

.. table:: Top detailed route, commit 6a78b41

   ====== ============ ========= ====== ============ =========
   Pass   Violations   Minutes   Pass   Violations   Minutes
   ====== ============ ========= ====== ============ =========
   0      45,030       24        6      483          10
   1      15,106       36        7      426          11
   2      13,224       28        8      345          11
   3      2,363        22        9      332          12
   4      1,112        14        10     220          10
   5      659          10
   ====== ============ ========= ====== ============ =========

Of the 220, 79 are end-of-line keep-outs, 57 metal spacing, 34 shorts and
20 end-of-line spacing, on M2 to M5; 157 lie in the 20 um tiles at x 260
to 280 um, y 60 to 80 um, where the global route first overflowed, and 44
at x 380 to 400 um, y 40 to 80 um. The top keeps its route ECO off
(eco_rounds 0), so the route ECO stage left them, and filler, the final
reports and the GDS followed. The flow's own final report, on the slice's
clock-tree views and one extraction for both corners, reads setup
+87.7 ps and hold -243.8 ps at FF, the worst hold paths from the ingress
banks into the slices' pins.

4. Routed-database ECO
======================

``make timing-eco-cfm_slice`` ran on the routed slice of commit d29385a.
On its extraction it read setup +9.1 ps, hold +3.5 ps and 66 slew
violations, as sign-off did. repair_design inserted 27 buffers on 15 nets,
the hold repair found nothing, and 42 nets lost their wires. Its detailed
route (four threads) reported 0 violations after 10% and 20% of its
first pass and 1,142,788 after 30%, at 29 GB; it was stopped there. The
earlier trial's storm was therefore not a fault of that layout.

The same route on the same database with no edit at all (the incremental
global route opened and closed, then the detailed route, three threads)
reported 0 violations after 10% and 322 after 30% of its first pass, and
was stopped there to leave memory to the top's route. The router's pass
over a routed database thus makes violations of its own where nothing
changed, and the edits multiply them by about 3,500. Where they arise was
not read, since the router writes its report only at the end of a pass.

5. Top sign-off run
===================

``signoff run --record`` on the top of commit 6a78b41, beside the slice
routed at commit d29385a, with eight jobs, took 77 minutes, the DRC deck
most of it. 18 checks passed, among them equivalence, gate-level
simulation, bench, coverage, IR drop, power (187.5 mW), corners, SDC,
exceptions and mutants. The rest:

.. table:: Top sign-off run, commit 6a78b41

   ============ ==================================================================
   Check        Result
   ============ ==================================================================
   slack        setup -302.3 ps at SS (u_return_2.beat_valid into its skid gate's
                enable), 633 endpoints, -47.7 ns in all; hold -141.7 ps at FF
                (scan hops from the spill queue's entries into the ingress
                banks), 668 endpoints
   electrical   2,555 pins over the slew limit at SS, up to 1,378 ps on an
                unrepeated wire from the ingress to a spill queue entry in the
                east column; 2 pins over the capacitance limit
   clocks       clock slew up to 315.6 ps at TT on the spill queue's entries;
                port skew up to 77.4 ps at SS
   routing      the router's 220 violations
   drc          27 markers in M4, M5 and V4 spacing rules, at the same places
   lvs          24 shorts
   rtl          out_header[57:59] and [63] differ; 58 registers undecided
   crossings    u_command.pending to the AHB-Lite side has no entry, and the
                acknowledge synchronizer's first stage ends top chain 0
   macros       the slice abstract's M6 obstructions differ from the routing
                copy that the top reads
   levels       the slice's run in the same build (layout of d29385a) failed
   record       failed only on its pending row, which no longer covered a miss
   ============ ==================================================================

The record and levels rows of the pending list were brought up to this
run, and rows for routing and DRC were added. On the final netlists of
this build (the top and the slice of commit d29385a), the scan shift
simulation passed on all 6 top chains, shift and capture, and March C-
through the TAP passed on all 19 macros (``make scan-sim-cfm_top`` and
``make bist-sim``). ``make handoff`` wrote its 29 views and passed its
check; its top GDS holds the slice of commit d29385a.

6. Makes side by side
=====================

After the top's GDS, the top's sign-off run and both final-netlist
simulations were started as one make with three jobs, the way ``make
signoff`` starts them. The simulations' recipes start makes of their
own, which evaluated the stage hashes at the same time and wrote them
under one shared temporary name. One make renamed a new hash away under
another's compare ("cannot stat ... synth.hash.new"), which then reported
the inputs changed, and the two makes rebuilt the slice's stages from the
floorplan to the global route, started its detailed route (which failed)
and rebuilt the top from synthesis to placement, until they were stopped
55 minutes later. Neither level's routed, final or streamed databases or
views were rewritten, so the top's sign-off run went on. The stage hashes
are now written under a name of each make's own (commit 2469fa7): three
makes evaluating both levels' hashes at once reported 17, 1, 1, 0, 0 and
7 false changes in six rounds with the old recipe, and none in six rounds
with the new one. The top's scan shift and BIST simulations were then run
by a make that took both levels' final databases as up to date.

7. What was not run
===================

Flat timing over both levels and the targets script did not run on
this pass's layouts: the top's sign-off run ended too late in the session
for the flat run (about 50 minutes). No top was built on the slice routed
at commit 1a9f641, so the top's levels check and the hand-off views still
stand on the slice of commit d29385a. The routed-database ECO's
violations were not located. The top's placement of the spill queue and
the ingress banks, its clock tree (the specification's insertion and
skew budgets against measured figures) and a repair on its global-route
parasitics are the next steps for the top; none was tried in this pass.
This pass is not a clean-checkout pass and does not stand for one
``make signoff``.

.. ======================================================================
.. fifth_pass.rst
.. Top spill queue and bank strips, repair after the global route
.. ======================================================================

============
Fifth pass
============

This pass built the top again from synthesis, on the slice signed off in
the fourth pass. Its build folder (a worktree of the commits named below)
took the slice's stages from the fourth pass's slice trial: they were
copied, their hashes computed again for the new commit and their files
dated after the hashes, because the only slice input ahead of the
finish stage that changed, the chain units' synchronizer pairing, gives
the slice the same 16,613 units
in the same order (compared on its scan database). The slice's finish
stage, whose script changed, ran again and wrote the same netlist and
DEF (compared by checksum). It is not a clean-checkout pass. Timing is at
SS for setup and FF for hold, with 5% derates and the specification's
uncertainty. Every figure below names the run that made it.

1. Spill queue and ingress banks
================================

The fourth pass found the spill queue's entries spread from x 256 to
460 um and up into the east column, and the ingress banks in the 12 um
channel between the band and the south slices, where the global route
first overflowed and 157 of the router's 220 violations lay. Counted in
10 um tiles at placement (fourth pass, commit 6a78b41), that channel
stood at 40% to 59% cell density from x 260 to 480 um, while the band's
lowest rows from x 60 to 190 um held almost nothing.

The channel now takes a soft placement blockage, like the channels
between the slices. The spill queue takes a strip of the band's lowest
rows between the context table and the spill register (137.4 x 26.7 um),
and each bank the input half of its south slice's top row (77.1 x
20 um). Three trial placements, on the RTL of commit 3505430 and with
the strips' code as it stood before commit 677026b, judged the strips,
and the pass's own placement followed:

.. table:: Top placement with the spill queue and bank strips

   =========================== ========== ============ =============== ==========
   Run                         WNS (ps)   TNS (ps)     Repair buffers  Cells
   =========================== ========== ============ =============== ==========
   fourth pass (6a78b41)       +34.7      0            6,833           39,691
   strips, cones two deep      -110.6     -11,147.4    14,876          47,666
   strips, cells fed by stage  -130.6     -10,773.2    12,546          45,350
   full placement, strips held diverged   not read     not read        not read
   strips, queue eight deep    -212.6     -3,492.7     5,522           37,807
   =========================== ========== ============ =============== ==========

With the strips alone, 7,498 of the placement's repair buffers sat on
wires from the spill queue's entries. The queue's read select was not a
member of any strip, and the incremental placement left it where the
first placement had put it: ``_31355_``, one of its cells, stood at x
446 um, y 172 um, 300 um from the queue, with nine repeaters on its
input wire and four on its output wire.
A strip therefore also takes the cells fed only by its stage. Four levels
did not reach the whole select (its buffers count as levels), and eight
did (4,652 cells, the same as twelve). A full global placement around
the held strips diverged (overflow held at 0.336 while the density
penalty grew past 1e27 after 2,280 iterations) and was stopped; the
placer's regions had diverged the same way in an earlier pass.

The last row is the pass itself, with the RTL change of section 3. Its
worst placement paths end in the spill register (ideal clocks, before
any timing repair); the tree stage's repair brought setup to -1.9 ps.

2. Clock tree and global route
==============================

The tree stage of the pass (commit 8287996) reads:

.. table:: Top clock tree, fourth pass against this pass

   ============================== ================== ==================
   Figure                         Fourth pass        This pass
   ============================== ================== ==================
   tree: setup, hold              -15.0, -23.2 ps    -1.9, +3.6 ps
   mean clock arrival at SS       820.2 ps           574.9 ps
   mean clock arrival at FF       not read           339.8 ps
   clock gate clones at placement 140                80
   hold delay cells in the tree   not read           2,491
   ============================== ================== ==================

In the fourth pass the registers' tree carried a chain of 26 delay
buffers at its root (``delaybuf_159_clk`` to ``delaybuf_184_clk``, about
450 ps) to match the gated branches of the spread spill queue; with the
queue in one strip the tree needs no such chain. The north slices' clock
branches arrive late of their target (slice 2 at 352.1 ps and slice 3 at
335.8 ps against 278.6 ps), because their lines from the root run 352
and 307 um; the branch logic only adds delay.

.. table:: Top global route, fourth pass against this pass

   ============================== ================== ==================
   Figure                         Fourth pass        This pass
   ============================== ================== ==================
   overflow passes                20                 6
   global route run time          24 min             2 min 9 s
   setup, TNS                     -271.3, -14,371 ps -41.8, -2,473 ps
   hold                           -133.3 ps          -55.9 ps
   slew repair buffers            none               1,181 on 981 nets
   pins over the slew limit       not read           26, up to 474.7 ps
   ============================== ================== ==================

The slew repair after the global route (commit 677026b) held the clock
nets, so seven of the 26 pins left are on clock nets (the root's net and
the first repeater of each slice's branch). The worst hold paths are scan hops between the
spill queue's entries, which hang on five gated branches.

3. RTL check: header bits folded by synthesis
=============================================

The fourth pass's rtl check found ``out_header[57:59]`` and ``[63]``
different and 58 registers undecided. Header bits 63:62 and 59:57 are
zero in every beat, and the merge's queue entries and the output register
stored them. Synthesis folded those registers into one flop whose
instance is named after RTL bit 334 of ``u_out.main_beat`` and whose
output net after bit 329, and removed the entries' copies (15 flops):
23 RTL registers had no partner, exactly 9,304 less 9,281. The check
pairs a flop by its instance name, so ``out_header[62]`` passed and the
other four differed. The 58 undecided registers are the three CRC-10
hash's copies (``e1_set``, ``cfg_set``, the post queue's set fields).
The hash cones that feed them (``u_ingress.e0_set`` and ``e0_slice``,
``u_post.captured_set``) are XOR sums in the final netlist, equal to the
RTL's CRC-10 bit by bit; the check's bounded proof did not decide them. The merge and
the output register now store 59 header bits and drive the zeros (commit
6b65bd9), as the return stages do. On a synthesized netlist of that RTL
the check proved 424 of 424 outputs and 9,251 of 9,279 registers and
gave no difference in 64 random runs of 20,000 cycles; on both layouts
of this pass it passed, with 28 of 30,770 compare points resting on
20,000 random cycles. Lint, bench (16 of 16) and coverage pass on it.
The five zero bits are listed as constant outputs.

4. Crossings and chains
=======================

The netlist names the command pending register ``u_command.pending``,
after the command unit's output, so the crossing entry names it so
(commit 563ff77). The chain units paired a synchronizer's first stage
only with a register named ``second_stage``, and synthesis names the
second stage after the synchronizer's output (``q``), so no top
synchronizer was kept whole; now all five are.

5. Slice abstract in the final database
=======================================

The finish stage puts the slice's M6 obstructions back into the slice
master that the top routed with (commit 59b0816): the top's final
database holds 12 obstruction boxes for the slice against 11 before.

6. Repair after the global route
================================

The top's setup repair after the global route had crashed with signal
11 and was off. On this pass's tree the crash came again, in
``rsz::RepairSetup::setupMoveSequence``, before any move, with and
without the slew repair ahead of it; it is in the threshold-voltage swap
moves' set-up, which runs before the first move, so no net or cell of
the design was traced as its trigger. With ``-skip_vt_swap
-skip_crit_vt_swap`` the repair ran: -44.9 to +2.2 ps on its own
estimates, five cells resized and four buffers inserted. With the slew,
setup and hold repairs together (commit 354b29f), on the same tree:

.. table:: Top global route with repair, same tree

   ============================== ================== ==================
   Figure                         Slew repair only   Slew, setup, hold
   ============================== ================== ==================
   setup, TNS                     -41.8, -2,473 ps   -38.6, -3,558 ps
   hold                           -55.9 ps           -17.0 ps
   hold delay cells added         none               441
   pins over the slew limit       26                 33
   ============================== ================== ==================

The setup that the repair closed on its own estimates opened again after
the incremental route and the legalization that follow it. The pass's
detailed route had started on the global route without these repairs.

7. Detailed route and sign-off of the pass's layout
===================================================

The top of commit 8287996 (the global route of section 2, without the
repairs of section 6) routed in 1 h 1 min on twelve threads, beside the
sign-off run of the slice:

.. table:: Top detailed route, fourth pass against this pass

   ====== ============ ============
   Pass   Fourth pass  This pass
   ====== ============ ============
   0      45,030       26,763
   1      15,106       4,810
   2      13,224       3,414
   3      2,363        152
   4      1,112        9
   5      659          1
   6      483          1
   7      426          0
   10     220          not run
   ====== ============ ============

The flow's own final report, on one extraction for both corners, read
setup +124.8 ps and hold -95.1 ps. ``signoff run --record`` on that layout,
with the slice's run of the same build beside it (SIGNOFF PASS, 28 checks,
the lock among them), took 63 minutes with six jobs:

.. table:: Top sign-off run, fourth pass against this pass

   ============ ================================ =================================
   Check        Fourth pass (6a78b41)            This pass (8287996)
   ============ ================================ =================================
   slack        setup -302.3 ps, 633 endpoints;  setup -54.6 ps, 13 endpoints;
                hold -141.7 ps at FF             hold -47.0 ps at SS, -33.8 ps at
                                                 FF, on scan hops in the spill
                                                 queue
   electrical   2,555 slew pins up to 1,378 ps   316 slew pins up to 469.3 ps,
                                                 1 capacitance pin
   clocks       clock slew 315.6 ps, port skew   clock slew 271.6 ps (north
                77.4 ps                          lockup latches), port skew
                                                 66.2 ps
   routing      220                              2, at one place
   drc          27 markers                       2 markers, at that place
   lvs          24 shorts                        2 shorts, in the slices' edge
                                                 margins
   rtl          4 outputs differ                 pass
   macros       M6 obstructions differ           pass
   crossings    1 crossing unlisted              pass but for the hclk lockup
                                                 entry, which no chain uses now
   levels       slice of d29385a failed          pass
   ============ ================================ =================================

rtl, macros and levels failed only on their pending rows, which no
longer covered a miss, and crossings only on an entry that matched
nothing once the synchronizers were kept whole: chain 0's hclk flops now
end in an hclk lockup latch ahead of its core-clock flops, and no hclk
latch drives a slice's scan_in (entry removed, commit cceb1c4). 19
checks passed, among them equivalence, gate-level simulation, bench,
coverage, mutants, IR drop (1.52%), power (187.3 mW), structure, SDC and
exceptions. On the final netlists the scan shift simulation passed on
all 6 top chains (shift and capture), March C- through the TAP passed on
all 19 macros, and the four-state check passed 744 of 744.

The two LVS shorts are top nets on M3 in the 2.16 um between the core
and the east edge of slices 0 and 1 (``net21790`` at x 222.3 um and
``_04562_`` at x 424.4 um): the slice abstract obstructs its core's width
only, and the slice's own wires use those margins. Blocking the margins
at the top on M1 to M6 (commit fef592f) gave a global route without
overflow, but the incremental route after the hold repair stopped on
GRT-0228 (horizontal edge usage 65535 against 3,300 at gcell 42, 555, a
count run below zero), so the blockage was taken out again (commit
65da707). The next way to try is an abstract whose obstructions span the
slice's whole width, which rebuilds the top from synthesis.

The north slices' lockup latches stand by their scan_in pins at y 226 um
and take the nearest register leaf, whose buffer stands in the band 160
to 175 um away; that wire gives the 271.6 ps clock slew.

8. Sign-off of the layout with repair after the global route
============================================================

The top of commit 354b29f (the global route of section 6 with the slew,
setup and hold repairs, on the same tree) was built in a build folder of
its own, with the slice's stages and the top's stages up to placement
copied from the first one and their hashes written anew (a hash then held
the checkout's path, so the copied folder took every stage for changed;
hashes count paths from the checkout's root since commit 3d9a358). Its
detailed route ran beside the first layout's sign-off run and the
trials, in 1 h 13 min:

.. table:: Top detailed route, commit 354b29f

   ====== ============ ====== ============
   Pass   Violations   Pass   Violations
   ====== ============ ====== ============
   0      26,556       5      7
   1      4,656        6      5
   2      3,562        7      5
   3      224          8      0
   4      44
   ====== ============ ====== ============

The flow's final report read setup +128.1 ps and hold -95.1 ps. In the
same build the slice's run gave SIGNOFF PASS again (28 checks), and the
top's ``signoff run --record``, with the pending list and the crossing
entries of commit cc311e0 (not inputs of any stage), read:

.. table:: Top sign-off run, commit 354b29f against commit 8287996

   ============ ================================ =================================
   Check        Commit 8287996                   Commit 354b29f
   ============ ================================ =================================
   slack        setup -54.6 ps, 13 endpoints;    setup -10.9 ps, 30 endpoints,
                hold -33.8 ps at FF, 73          -130.8 ps in all (out_ready into
                endpoints (-47.0 ps at SS)       u_out.main_beat); hold -8.4 ps at
                                                 FF, 30 endpoints (scan hops into
                                                 the spill register), met at SS
                                                 and TT
   electrical   316 slew pins up to 469.3 ps     325 slew pins up to 465.7 ps,
                                                 1 capacitance pin (94.6 fF)
   clocks       clock slew 271.6 ps, port skew   clock slew 336.0 ps on
                66.2 ps                          scan_lockup_4_0/CLK; port skew
                                                 met
   routing      2 violations                     pass (0)
   drc          2 markers                        pass
   lvs          2 shorts                         the same 2 shorts
   crossings    stale entry                      pass (20 of 20)
   rtl, macros  pass                             pass
   ============ ================================ =================================

The run failed routing and DRC only on their pending rows, which its
clean route check and deck no longer needed (rows removed), and levels
because the slice's run of the same build was still going when the top's
run began: the top's run found no slice run for the slice's GDS and
counted the slices' power as nothing (40.5 mW recorded, in
runs/signoff.csv). ``signoff run --only levels,power`` on the same layout
after the slice's run had ended passed both, with 187.3 mW. The top's
sign-off now waits for the slice's (Makefile). 22 checks passed in the
whole run, among them equivalence, gate-level simulation, rtl, macros,
crossings, IR drop, bench, coverage and mutants. On this layout's final netlists the scan shift
simulation passed on all 6 top chains (shift and capture), and March C-
through the TAP passed on all 19 macros. With a stuck bit put into
``u_slice_2/g_half[1].u_collar.g_wide.u_sram.u_macro`` (``make
bist-sim-fault``) BIST failed and MBIST_STATUS bit 13 named that macro
alone. ``make handoff`` wrote its 29 views from this layout and the slice
routed at commit 1a9f641 and passed its check.

9. Project checks on the first layout
=====================================

On the final netlists of commit 8287996 and the slice routed at commit
1a9f641 (``make flat-timing targets scan-hops check-floorplan-cfm_top``):

.. table:: Project checks, fifth pass

   ================== ==================================================================
   Check              Result
   ================== ==================================================================
   flat timing        fail: setup -172.4 ps at SS in func (1,363 endpoints), the core
                      reset synchronizer ``u_core_reset.u_second`` into slice 3's
                      ``u_match.table_valid`` flags; hold -82.9 ps at FF (432
                      endpoints); scan_shift met at SS (+318.4 and +0.2 ps)
   targets            fail on 2 of 28 rows: the top's own cells, 37,807 at placement
                      and 41,202 after the tree (4,746 hold delay cells apart),
                      against 35,500 and 38,400 and 5%; IR drop over both levels
                      2.28% at 1.25 times, SLVT 10.9% overall, the slice's rows met
   clocks reported    top clk mean insertion 560.2 ps, skew 187.8 ps at SS; slice
                      291.7 ps and 58.5 ps
   scan hops          pass
   floorplan check    pass on the placed top, every channel 12.0 um, chains 12,613
                      to 12,614 flops
   ================== ==================================================================

10. What was not run
====================

No clean-checkout ``make signoff`` ran in this pass. The flat timing
and targets ran on the first layout only. The routed-database
ECO was not worked on. The trial of blocking the slices' edge margins
(commit fef592f) ended at its global route; its floorplan and placement
were not compared with the pass's in detail. The tree's clock-slew and
lockup-latch causes, and the reset fan-out into the slices that leads
flat timing, were read from the reports and not tried.

.. ======================================================================
.. clean_pass.rst
.. Both levels rebuilt from a clean checkout
.. ======================================================================

=============================
Clean-checkout pass record
=============================

``make signoff`` ran from a fresh clone of commit 4427cd2, with an empty
build folder, on the 15-core machine that also served the other runs of
this record. It took both levels from the RTL through synthesis, the
floorplan, scan, placement, the clock tree, global and detailed routing,
filler and GDS, wrote the routed views one corner a session, ran the
whole ``signoff run`` at each level, and ran the project's own checks. The
run began at 23:11 UTC and ended at 03:58 UTC, after 4 h 46 min. Timing is
at SS for setup and FF for hold, with 5% derates and the specification's
uncertainty.

Commit 4427cd2 differs from the first full pass in three ways: the top's
synthesis keeps its state encodings (``-nofsm``), the top's sign-off
configuration holds the slices' scan_in pins at 0 in its functional
comparison, and ``make signoff`` runs both levels' flows side by side.

1. Run
======

``make signoff`` runs with three jobs. The slice's flow and the top's run
side by side, since the top needs only the slice's placement abstract
and clock-tree views until its detailed route, which waits for the
slice's because the two would not fit in memory together. The slice's
sign-off and scan simulation start as soon as its GDS is written, the
top's once its own is. The following table gives the times.

.. table:: Stage times of the clean-checkout pass

   =========================== ============ ============ ===================
   Stage                       Slice        Top          Note
   =========================== ============ ============ ===================
   synthesis                   2 min 50 s   1 min 30 s   top after the
                                                         slice's abstract
   floorplan to placement      8 min 40 s   11 min 30 s
   clock tree                  2 min 50 s   7 min 40 s
   global route                2 min 15 s   7 min 30 s
   detailed route              1 h 35 min   53 min 40 s  twelve threads;
                                                         29.6 and 22.8 GB
   filler, GDS, views          6 min        2 min        no top views
   ``signoff run``             49 min       59 min       four and eight jobs
   flat timing, targets        \-          50 min       both levels, after
                                                         both runs
   =========================== ============ ============ ===================

2. Slice
========

Every figure of the slice repeated the first full pass exactly: the same
detailed-route violations after each pass (32,031, 5,556, 4,457, 197, 12,
5, 4, 4 and 0), the same final report (setup +147.4 ps, hold -62.5 ps on
the flow's own extraction) and the same sign-off figures. The verdict was
SIGNOFF OPEN, with 24 checks passed and slack, clocks and electrical open
under their pending rows.

.. code-block:: text

   OPEN  electrical   20 of 25 items passed, 1307 s
   OPEN  slack        60 of 72 items passed, 1314 s
   OPEN  clocks       16 of 20 items passed, 3017 s
   figures: ... power_mw=36.162 period_ns=1.176 setup_slack_ns=0.008655 hold_slack_ns=-0.007914 ...
   SIGNOFF OPEN cfm_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check was not applicable in the clone, which has no locked
limits beside it to compare. The scan shift simulation passed all eight
chains (2,076 to 2,077 flops each).

3. Top
======

The top changed with its netlist, since synthesis now keeps the state
encodings. The following table compares its stages with the first full
pass, at each stage's own report.

.. table:: Top stages, first full pass and clean-checkout pass

   ========================== ====================== ======================
   Figure                     First full pass        Clean-checkout pass
   ========================== ====================== ======================
   placement setup / hold     -50.2 / -7.2 ps        -44.5 / -7.3 ps
   clock tree setup / hold    -1.3 / +6.6 ps         -11.2 / +6.6 ps
   global route setup / hold  -114.5 / -61.9 ps      -114.5 / -17.1 ps
   global route overflow      0                      0
   detailed route violations  2 (M6 short)           0 after 9 passes
   cells after the route      32,125                 32,181
   sign-off setup             -120.0 ps (231)        -103.0 ps (123)
   sign-off out_data          -66.7 ps               -42.1 ps
   sign-off hold at FF        -92.8 ps (635)         -46.0 ps (454)
   sign-off hold, scan_shift  -690.2 ps              -725.2 ps
   slew over the limit        437 pins, 860.3 ps     356 pins, 592.3 ps
   LVS shorts                 3                      2
   power                      178.8 mW               179.3 mW
   ========================== ====================== ======================

The whole ``signoff run`` of the top took 59 minutes on eight jobs (the
DRC deck 3,547 s of it). Its verdict was SIGNOFF FAIL with 19 checks
passed, among them equiv (6 of 6 items, now that the slices' scan_in pins
are held at 0 in the functional comparison), DRC, gate-level simulation,
IR drop, power, mutants and coverage. Routing passed, so its pending row
failed as no longer needed and is removed. The record check failed
because the figures in runs/signoff.csv come from the first pass (hold
-725.2 against -690.2 ps, 3,146 against 3,154 excepted endpoints).

.. code-block:: text

   fail setup/func/SS: -0.10303 ns (at least 0), u_ingress.u_spill.read_pointer[1]$_SDFFE_PN0P_/QN to u_merge.entry[922]$_DFF_P_/D; 123 of 12967 endpoints miss, by 2.625 ns in all
   fail hold/func/FF: -0.046021 ns (at least 0), u_slice_1/mbist_fail[3] to u_mbist.status_fail[7]$_SDFF_PN0_/D; 454 of 12988 endpoints miss, by 3.566 ns in all
   fail hold/scan_shift/SS: -0.72516 ns (at least 0), u_ahb.req_wdata[11]$_DFFE_PP_/QN to u_regs.wdata_q[11]$_DFFE_PP_/D; 74 of 12983 endpoints miss, by 27.52 ns in all
   fail slew/func/SS: 356 pins over; worst place18823/A 0.5923 ns (at most 0.32), wire21618/A 0.5774 ns (at most 0.32)
   fail shorts: 2 shorts: net16041 to net17021 to net17074 to net19314, net16575 to net17063 to net17201 to net18763
   SIGNOFF FAIL cfm_top (not signed off): 19 passed; failed: routing, record; open: rtl, crossings, macros, lvs, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The rtl check still failed: synthesis kept ``u_ahb.state`` but left one
hclk register of the AHB-Lite slave without a name, so 37 registers that
read it found no partner. The hold misses at FF trace to the top's gated
clock subtrees. The worst path of the first pass was captured 325 ps
after its launch: the spill queue's entry 3 gate stands about 150 um from
its 308 flops, and its 13 leaf buffers hang on one 200 um net driven by a
repair buffer, which the routed wire made 168 ps slow at FF. The scan
shift simulation passed all six top chains (11,704 to 12,461 flops),
within 37 minutes in Icarus. runs/final_cfm_top.png shows this pass's
top GDS, routing metals only.

4. Project checks
=================

The four-state simulation passed (744 checks), and the scan-hop proof
passed on the final netlists (32 hops from the slices, 26 to slice scan_in
pins and 6 to scan_out ports; 16,613 slice scan enables traced to scan_en
through buffers alone). Flat timing read both final netlists with each
level's parasitics from its sign-off run, and failed as the following
table shows.

.. table:: Flat timing across both levels, clean-checkout pass

   ============== ============================ ============================
   Mode           SS setup / hold (ps)         FF setup / hold (ps)
   ============== ============================ ============================
   func           -176.9 / -40.8               +106.7 / -44.6
   scan_shift     +59.8 / -725.2               +244.9 / -489.4
   scan_capture   -176.9 / -40.8               +106.7 / -44.6
   mbist          -176.9 / -40.8               +106.7 / -44.6
   tap            -176.9 / -40.8               +106.7 / -44.6
   ============== ============================ ============================

The worst setup path runs from the post path's registered slice ready
(``u_post.slice_ready_q[1]``) through the offer logic into ``u_slice_3``,
whose input the top reaches over the slices with a 511 ps slew. The
slice's first hold delay cell on that input then takes 186 ps, and the
path ends at the slice's post clock gate. Flat timing misses setup by
73.9 ps more than the top's own run, which reads the slice's timing view
and not that slew. The scan_shift rows are from before the later
scan_shift constraints.

The targets script failed on the two cell counts, as before, and gave
the following rows.

.. code-block:: text

   cfm_slice placed cells                <= 26,000    68,238    MISS
   cfm_top placed cells (own)            <= 15,000    32,181    MISS
   overall SLVT share                    <= 32%       10.1%     pass
   cfm_top clk skew (5,200 sinks)        none stated  253.1 ps  report
   cfm_top clk insertion delay (mean)    none stated  736.1 ps  report
   cfm_top hclk skew (101 sinks)         none stated  302.5 ps  report
   IR drop VDD, both levels x1.25        <= 3%        2.33%     pass
   IR drop VSS, both levels x1.25        <= 3%        2.32%     pass

5. Changes after the run
========================

Three changes followed the run. The first two were tried with ``signoff
run --only`` on the first full pass's top layout, and the third did not
land in the chain of stages. The clean run's own checkout holds none of
them.

The top's crossings check had failed for want of [[crossing]] entries.
The entries now cover the two reset synchronizers, the core reset into
hclk, the four-phase register handshake with its held request and read
data, the MBIST start, done and fail flags between clk and tck, five
slice header bits that the slice ties low, the lockup latches into slice
chains, and the scan modes' reset bypass. With them every listed crossing
passed (21 of 22 items). The last item was a real fault: the command
pending flag reached the hclk synchronizer ``u_ahb.u_pending_sync`` as the
OR of the four ``cfg_valid`` flops, so logic stood ahead of a first stage.
The flag is now a register of its own in ``cfm_top_command`` that follows
``valid_q`` being nonzero, the same value on every cycle (commit b3a02ff,
the only RTL change since the freeze). The top's bench (16 of 16),
coverage and mutants passed on it, and so did the four-state simulation
(744 checks).

The worst scan_shift hold miss ran from the AHB-Lite request registers
(hclk) into the core's register inputs (clk), which in the functional
modes are held data with no hold check. In shift, scan_en at 1 selects SI
on every scan flop, so a D input captures nothing, but the flops' D hold
arc has no condition on SE. The scan_shift constraints now remove hold
from either clock to the other clock's D pins (commit 914a670). The
following table gives the slack check before and after.

.. table:: Top scan_shift hold on the first pass's layout

   ========== =================== ===================
   Corner     Before (ps)         After (ps)
   ========== =================== ===================
   SS         -690.2              -52.7
   TT         -553.9              -51.1
   FF         -480.6              -92.8
   ========== =================== ===================

What remains in scan_shift are the same scan hops that miss in func. The
sdc, exceptions and constrained checks passed with the new exception (49,
3 and 40 items).

A timing ECO on the routed slice was tried and did not land
(flow/common/timing_eco.tcl, run by ``make timing-eco-cfm_slice`` outside
the chain of stages). On the first pass's routed slice it extracts both
corners, buffers every port that meets logic directly, gives each
register whose clock pin slews over 100 ps at SS a clock buffer of its
own, repairs slew and hold (with a 3 ps margin, since its extraction
reads hold about 4 ps worse than sign-off's), legalises only the new
cells, and reroutes every net at a new or moved cell. The following table
gives what it found and did.

.. table:: Slice timing ECO trial

   ============================== ==========================================
   Figure                         Result
   ============================== ==========================================
   own extraction, before         setup +30.7 ps, hold -11.6 ps, 11 slew
                                  violations (sign-off: +8.7, -7.9, 11)
   port buffers                   99 (BUFx4 on inputs, BUFx8 on outputs)
   register clock buffers         4 (the lockup latches of sign-off's list)
   hold delay cells               797 at a 3 ps margin (3,523 at 8 ps)
   nets to reroute                1,802
   detailed route                 stopped: 1,205,180 violations at 30% of
                                  its first pass, 30 GB on four threads
   ============================== ==========================================

The reroute never came near an end, so the cause of its violations is
not known yet. A repeat with one router pass gave the same count: the
router's first pass stood at no violation after 10% and 20% of its work
and at 1,205,180 after 30%, and added none by 40%, so they arise at once
in one part of the die. Its first markers lay on M2 and M3 on the nets of
scan-enable tree buffers and on an SRAM's read data. Four earlier attempts were stopped to keep memory for the clean
run's detailed routes. The slice's hold, clock slew and port buffers
therefore stay open as listed.

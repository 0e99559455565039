.. ======================================================================
.. route_cfm_top.rst
.. Top clock tree and global route, first pass
.. ======================================================================

=============================
Top first pass record
=============================

The top was placed again on the RTL with the registered merge grant and
the port outputs forced from ``rst_n``, and with the scan chains ordered
band by band. It was then taken through the clock tree on the slice's
views of its clock-tree stage, and into a global route, which overflowed
over the south slices and did not finish. Section 4 gives the cause and
the floorplan change that follows from it, and Section 6 the third pass,
which reached GDS and a whole sign-off run.
Timing is at SS for setup and FF for hold, with 5% derates and the
specification's uncertainty.

1. Placement
============

The following table gives the two placements of this pass against the
last placement of the trial netlist.

.. table:: Top placement

   ============================== ============== ============== ==============
   Figure                         Trial netlist  Merge and      Band-first
                                                 reset fixes    scan order
   ============================== ============== ============== ==============
   Setup WNS (ps)                 -234.7         0.0            +3.3
   Setup TNS (ps)                 -2,035         0              0
   Placed cells (taps apart)      24,795         24,845         23,139
   Utilization                    60%            60%            60%
   ============================== ============== ============== ==============

The closest path after the tree is ``rst_n`` to ``out_valid`` (+2.9 ps),
one AND gate by the east edge and about 500 ps of buffered wire from the
pin. The six chains hold 12,460, 12,461, 11,618,
11,620, 11,619 and 11,619 flops, still 7% apart for want of top flops.

2. Clock tree
=============

A first trial of the tree read the slice's placement views. Their clock
pin carries the whole ideal clock net (1,384 fF) and gave a 1.8 ns slew at
the slices' ``clk`` pins. The views written at the slice's clock-tree stage
have 12.9 fF there, and the flow now reads those until the slice is
routed. Each slice's clock comes from one BUFx12f by its pin, fed from
the root.

The registers' mean clock arrival came out at 920.8 ps (SS) and 555.2 ps
(FF). The tree builder balanced the 28 clock gates' branches against the
ungated registers with 126 delay buffers, and in a trial of the same tree
the registers in the ingress banks reached 1,196 ps. After repair, setup WNS is -308.9 ps (TNS -4,450 ps)
and hold +5.1 ps, with 5,021 delay cells added at a 10 ps hold margin.
The failing paths fall in three groups:

.. code-block:: text

   u_slice_3 (fall) -> u_slice_2 (rise)          -308.9  scan hop between slices
   u_slice_3 (fall) -> scan_out[3]               -298.9  chain end to the port
   out_ready -> clone_1_u_merge.u_output_gate    -206.4  clock gate enable
   u_slice_N (fall) -> u_slice_N (rise)  -167 to  -90.5  scan hop inside the top

- A slice chain ends in its lockup latch, which launches on the falling
  edge, so the top's wire to the next chain has half a cycle. The
  timer keeps the scan flops' unconditional SI setup arc in every mode,
  and the flow's SDC leaves ``scan_en`` free, so these paths are timed
  at the functional period.
- ``out_ready`` reaches only the merge's clock gates and valid flops, but
  the gates' clock pins sit early on the tree, about 220 ps before the
  mean arrival that the port budget counts from.

3. Global route
===============

A global route with no overflow passes gave the following usage. The
demand is 13% of the tracks, but the overflow is concentrated.

.. code-block:: text

   Layer   Resource   Demand   Usage    Overflow
   M3       3444803   475626   13.81%      81227
   M5       2530085   319297   12.62%     164539
   M7       1768970     4185    0.24%        241
   Total   13713271  1803129   13.15%     285899

The vertical overflow lies over the south slices, in the columns of the
slices' input and output pins (x from 50 to 125 um and from 250 to 325
um), from the south band up to the channel between the rows. There the
only vertical layer that the slices leave open is M7, yet the router put
almost nothing on it. In a second trial with M3 and M5 nearly closed
everywhere, the demand moved to M7 and overflowed there by 162,056 tracks,
and 9,463 of the 10,000 vertical GCells that the report lists had no
track left. A third trial removed the top's M7 straps (0.544 um wide, in
pairs every 10.8 um) from a scratch copy: M7 gained 10% of its tracks but
the overflow stayed on M3 and M5 (165,272 tracks on M5), so the straps are
not the cause. The route with 20 overflow passes had not ended after 30
minutes and was stopped.

4. Cause of the overflow
========================

Maps of the blocked tracks per GCell, taken from 0-pass routes with the
signal nets removed, showed the cause. This OpenROAD blocks the layer
above a macro's obstruction as well as the obstruction's own layer: about
half of its tracks, and all of them where it is the top routing layer.
The slice's abstract has an obstruction on M6, so M7 had no track over
any slice, and the spine nets that cross the south slices were left on M3
and M5, where the slices leave none either. The following table gives the
blocked M7 tracks per GCell over a slice and the trials that isolated it.

.. table:: Blocked tracks above the slice's obstruction

   ========================================= =========================
   Slice abstract and top routing layers     Blocked tracks over slice
   ========================================= =========================
   as written (M1 to M6), M2 to M7           M7: 8.9 of 8.9
   M6 obstruction only, M2 to M7             M7: 8.9 of 8.9
   M5 obstruction only, M2 to M7             M6: 6.5 of 8.9
   M4 obstruction only, M2 to M5             M5: all
   top-level M6 obstruction instead          M7: 1.96 (as off the slices)
   ========================================= =========================

The following table gives the overflow of 0-pass routes of the same
database with the abstract changed in a scratch copy.

.. table:: Overflow against the slice's M6 obstruction

   ================================================ ======= ======= ======= =======
   Case                                             M3      M5      M7 use  Total
   ================================================ ======= ======= ======= =======
   abstract as written                              81,227  164,539 0.24%   285,899
   abstract without M6, M6 blocked at the top       1,456   810     6.99%   43,160
   ================================================ ======= ======= ======= =======

The 43,160 tracks left are horizontal, on M6, M2 and M4, from repeater
chains that the 0-pass route lays straight across a slice, where the top
has no horizontal layer. The top's floorplan now reads a copy of the
slice's abstract without the M6 obstruction and places an M6 obstruction
over each slice in its own database, which blocks M6 for both routers
as before. The hand-off and sign-off views keep the full abstract.

5. Second pass with the slices' M6 blocked at the top
=====================================================

The top was rebuilt from its floorplan with the change. The following
table compares it with the first pass.

.. table:: Top first and second pass

   ============================== ============== ==============
   Figure                         First pass     M6 blocked
                                                 at the top
   ============================== ============== ==============
   Setup WNS at placement (ps)    +3.3           -5.3
   Setup WNS after the tree (ps)  -308.9         -324.5
   Setup TNS after the tree (ps)  -4,450         -4,183
   Hold WNS after the tree (ps)   +5.1           +7.4
   Hold delay cells               5,021          3,755
   M7 tracks in the global route  2,008,889      4,427,566
   ============================== ============== ==============

The worst path at placement is ``rst_n`` to ``out_valid`` (-5.3 ps), within
the target of -59 ps. The global route with 20 overflow passes had not
finished after 40 minutes, so its overflow is not on record. The horizontal
overflow that the trial showed over the slices, where the top has no
horizontal layer, is the likely reason.

6. Third pass
=============

The third pass took the top to GDS. It was rebuilt from synthesis on the
RTL with the changes below, each asked for by the second pass's reports
or by a trial of this pass.

- The scan hops out of the slices are false for setup outside shift
  (the top's crossings constraints), with ``scripts/scan_hops.py`` as the
  proof that they reach only scan inputs.
- The merge's output and skid registers became a queue of three entries
  whose clock gates open on an outstanding grant, and whose grant window
  ignores the cycle's transfer, so neither ``out_ready`` nor the slices'
  valids reach a clock gate or the grant flops.
- The post path registers the slices' readies and offers a post only in a
  cycle after none was taken. A trial tree of this pass had shown a slice's
  ``post_ready`` reaching every slice's ``post_valid`` through the all-ready
  AND in one cycle (-346.6 ps).
- The channel between the slice rows is 30.24 um instead of 12 um.
- Each slice's clock comes through repeaters every 60 um from the root
  and clock buffers that bring its pin to the registers' mean arrival less
  the slice's insertion (340 ps at SS, from the slice's clock-tree stage).
- After the tree the top repairs slew and wire length with every clock
  net held. In a trial without the hold the repair buffered the gated
  branches and hold repair stopped at -108 ps (RSZ-0064).
- Each of the slices' tied reserved inputs has its own tie cell. One tie
  cell had fed 160 slice pins through a fanout tree with 3.3 ns slews.

6.1 Global route trial of the wider row channel
------------------------------------------------

A global route of the placed top, without and with overflow passes,
showed where the second pass's overflow came from. The row channel
carries the north slices' buses east to the merge (453 nets) and west to
the ingress (213 nets) beside the escapes of their pins, against about 600
horizontal tracks in 12 um. The following table gives the routes of the
two floorplans.

.. table:: Global route against the row channel

   ================================ =============== ===============
   Figure                           12 um channel   30.24 um channel
   ================================ =============== ===============
   Overflow with no passes          43,160          20,473
   Overflow after passes            not ended       0 (10 passes)
   Run time                         over 40 min     2 min 43 s
   ================================ =============== ===============

The die stays 512.78 x 366.12 um, since the south band gives up the height
(48.48 um high).

6.2 Figures of the third pass
-----------------------------

The following table gives each stage's figures at SS for setup and FF for
hold, from the flow's stage reports.

.. table:: Top third pass by stage

   ========================= ========== ============ ========== ============
   Stage                     WNS (ps)   TNS (ps)     Hold (ps)  Cells
   ========================= ========== ============ ========== ============
   placement                 -50.2      -285.2       -7.2       24,686
   clock tree                -1.3       -7.4         +6.6       31,858
   global route              -114.5     -15,752      -61.9      32,125
   ========================= ========== ============ ========== ============

After the tree the registers' mean clock arrival is 756.5 ps (SS) and
465.2 ps (FF), where the second pass had 931.9 ps and 562.2 ps with the
slices' branches on the unbuffered root. The slices' pins reach 436.8 to
451.3 ps against the target of 440.5 ps with four to eight clock buffers
each. Hold repair after the tree added 2,325 delay cells.

The global route ended without overflow after ten passes (2 min 11 s,
12.1% of the tracks in use). Setup repair on its parasitics stopped with
signal 11 in ``RepairSetup::setupMoveSequence``, so the top's routing
settings leave it out. The worst paths on global-route parasitics run from
the slices to the merge's queue entries (-105.9 ps from ``u_slice_2``, the
farthest slice from the east column) and from the MBIST controller to the
context table's fail flag (-114.5 ps). Hold repair at the global route
added 267 delay cells and left -61.9 ps.

6.3 Detailed route
------------------

The detailed route ran on twelve threads, in 51 min 47 s and 22.2 GB at
its peak. The following table gives the violations after each pass.

.. table:: Top detailed route passes

   ========= ============
   Pass      Violations
   ========= ============
   0         11,387
   1         1,649
   2         1,265
   3         50
   4         8
   5         8
   6         2
   7 to 10   2
   ========= ============

The two that were left are one short, on M6 by the west edge of
``u_slice_1``, between one net and the M6 obstruction that the top's
floorplan puts over the slice and the VSS grid.

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:net18959
           bbox = (238.4160, 70.5920) - (238.6350, 70.6240) on Layer M6
   violation type: Short
           srcs: obstruction:  net:net18959

The ECO stage's reroute of those two nets went back over the whole block
and stood at 165 violations after its first pass, at about 15 minutes a
pass, so it was stopped and the top keeps the router's result (its
routing settings set no ECO round).

6.4 Finish and sign-off
-----------------------

The GDS was streamed with the routed slice's GDS merged in (183.7 MB).
The flow's report on extracted parasitics, on the slice's clock-tree
views, gave setup +39.2 ps and hold -163.3 ps, the worst hold paths
running from the ingress banks into the slices' inputs.

The whole ``signoff run`` of the top at commit bb5fdb9, on the routed
slice's views, gave the following results for the checks that failed.

.. table:: Top sign-off, first whole run

   ============ ===========================================================
   Check        Result
   ============ ===========================================================
   slack        setup -120.0 ps at SS (slices' result buses to the merge's
                queue entries, 231 endpoints), out_data -66.7 ps, hold
                -92.8 ps at FF on 635 endpoints, -690.2 ps in scan_shift
   electrical   437 pins over the 320 ps slew limit, up to 860.3 ps
   clocks       19 clock pins up to 217.0 ps of slew at TT, 3 port
                registers up to 72.4 ps from the mean arrival
   routing      the M6 short that the detailed route left
   lvs          3 shorts, that one and two between top nets
   crossings    no [[crossing]] entries: 207 crossings in func
   equiv, rtl   32 slice scan_in pins differ from the synthesized netlist
                (a 'tool:' row), and the AHB-Lite slave's state register
                was re-encoded by synthesis
   macros       the slice's abstract differs from the one the top was
                built on (12 differences)
   levels       the slice's own run is not passed
   ============ ===========================================================

The run took 61 minutes on eight jobs, the DRC deck 3,648 s of it. Its
verdict was FAIL with 19 checks passed, among them DRC (0 violations on
385 windows), gate-level simulation, IR drop (1.50%, 10.5 mV), power
(178.8 mW, 164.9 mW of it in the SRAMs), mutants (96.7%, control 100%)
and coverage (99.5% of lines, 98.9% of branches). Every failing check now
stands in signoff/pending. The lines that the command printed for timing
and slew were as follows.

.. code-block:: text

   fail setup/func/SS: -0.11999 ns (at least 0), u_slice_0/res_header[52] to u_merge.entry[324]$_DFF_P_/D; 231 of 12970 endpoints miss, by 6.507 ns in all
   fail hold/func/FF: -0.092842 ns (at least 0), u_ingress.g_bank[1].bank_data[105]$_DFF_P_/QN to u_ingress.u_spill.g_entry[3].entry_q[56]$_DFF_P_/SI; 635 of 12991 endpoints miss, by 9.301 ns in all
   fail hold/scan_shift/SS: -0.69021 ns (at least 0), u_ahb.req_index[5]$_DFFE_PP_/QN to u_regs.index_q[5]$_DFFE_PP_/D; 122 of 12986 endpoints miss, by 23.24 ns in all
   fail slew/func/SS: 437 pins over; worst wire21529/A 0.8603 ns (at most 0.32), wire21538/A 0.8334 ns (at most 0.32)

The setup misses are the wire from the farthest slices to the merge in the
east column, which the top's global route showed and could not repair.
The hold misses grew from the tree's +6.6 ps as the routed wires and the
routed slice's views replaced the estimates, and no hold repair ran after
the global route's. The scan_shift hold path crosses from hclk to clk,
which share the tester clock in shift but whose trees were balanced apart.

6.5 Project checks on the final netlists
----------------------------------------

Flat timing (``make flat-timing``) read both levels' final netlists with
each level's parasitics from its sign-off run, every copy of the slice
annotated, in every mode at SS and FF. The following table gives its
results.

.. table:: Flat timing across both levels

   ============== ============================ ============================
   Mode           SS setup / hold (ps)         FF setup / hold (ps)
   ============== ============================ ============================
   func           -234.0 / -52.7               +91.3 / -92.8
   scan_shift     +87.0 / -690.2               +278.8 / -480.6
   scan_capture   -234.0 / -52.7               +91.3 / -92.8
   mbist          -234.0 / -52.7               +91.3 / -92.8
   tap            -234.0 / -52.7               +91.3 / -92.8
   ============== ============================ ============================

The worst setup path runs from the top's command register into
``u_slice_2`` (``u_command.cfg_set[2]`` to ``u_match.command_set[2]``),
whose input it reaches over the slices with a 1,066 ps slew, so that the
slice's first hold delay cell takes 304 ps. The slice's timing view does
not see that slew, which is why flat timing is 114 ps worse than the
top's own sign-off. The long unbuffered wires over the slices, where the
top has no row for a buffer, are the common cause of the top's setup,
slew and flat-timing misses.

The targets script (``make targets``) gave the following rows, and failed
on the two cell counts.

.. code-block:: text

   cfm_slice starting utilization        53% to 55%   53.5%     pass
   cfm_slice placed cells                <= 26,000    68,238    MISS
   cfm_top placed cells (own)            <= 15,000    32,125    MISS
   overall SLVT share                    <= 32%       10.0%     pass
   cfm_slice clk skew (16,625 sinks)     none stated  81.4 ps   report
   cfm_slice clk insertion delay (mean)  none stated  322.4 ps  report
   cfm_top clk skew (5,202 sinks)        none stated  348.3 ps  report
   cfm_top clk insertion delay (mean)    none stated  705.0 ps  report
   IR drop VDD, both levels x1.25        <= 3%        2.33%     pass
   IR drop VSS, both levels x1.25        <= 3%        2.32%     pass

7. Not run or unchecked
=======================

No ECO has run on the routed top. The top's scan shift simulation on the
final netlists of both levels did not end within its first limit of 600 s
in Icarus; with 90 minutes it passed all six chains (11,705 to 12,461
flops each, threading the slices' chains) in about 40 minutes. The
structural proof of the scan hops passed on the final netlists (32 hops
from the slices, 26 to slice scan_in pins and 6 to scan_out ports; 16,613
slice scan enables and the slices' scan_en pins traced to scan_en through
buffers alone).

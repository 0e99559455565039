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
the floorplan change that follows from it. No detailed route, GDS or
sign-off run of the top exists yet.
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

6. Next steps and what was not run
==================================

The nets whose repeaters lie on both sides of a slice need their
horizontal runs in the channels, where the top has horizontal layers, for
the top's global route to end. Placing those repeaters along the channels
is one way. The scan hops between chains need the top's
wire kept short or their half-cycle budget changed, and the merge's clock
gates need their enable earlier or their clock later. Detailed routing,
GDS, the views of the top, sign-off, flat timing and the top's scan shift
simulation on its final netlist were not run.

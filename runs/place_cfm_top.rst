.. ======================================================================
.. place_cfm_top.rst
.. Top placement runs and their findings
.. ======================================================================

=========================
Top placement record
=========================

The top was synthesized at the slow corner with the four slices as black
boxes by the slice's placed timing view, then taken through the project's
floorplan, power grid, scan replacement, global placement with the six
chains stitched through the slices, and detailed placement. Timing is at
the slow corner with ideal clocks, 5% derates and the specification's
uncertainty, on placement parasitics. The slice views are estimates from
the slice's placement.

1. Floorplan from the slice outline
===================================

With the slice at 190.1 x 135.5 um, the cluster is 392.2 x 283.1 um. The
south band starts at its minimum of 48 um and grows until the keep-out, a
fifth of the die height, clears the cluster and its channel. That rule
gave a 66.2 um band and a die of 511.9 x 365.6 um, with a 73.4 um keep-out
and a 71.4 um east column. The area rule alone needs less: the top's own
6,111 um2 of cells and macros use 9% of the 67,000 um2 left free, so the
top is sized by the cluster and the keep-out, not by its logic.

Two first attempts at the keep-out failed in the power grid and are fixed
in the floorplan script:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_1080_3_11583/VDD
   [ERROR PSM-0069] Check connectivity failed on VDD.

The core first ran under the keep-out's edge, so the last row's rail lay in
the M1 blockage. The core is now a polygon that leaves out the square and
one row pair more, and the square's side is a whole number of row pairs.
No supply wire lies on M1 to M7 in the keep-out; the M8 and M9 mesh crosses
it.

2. Runs
=======

The following table gives the placement runs. The first three used the
same floorplan. The last adds soft placement blockages on the two
channels between the slices, after the third run's picture showed the
north slices' registers packed into the 12 um channel between the rows.

.. table:: Top placement runs

   ============================ =========== ========== ========== ==========
   Figure                       First       Fanout     Clean make Channel
                                            trees      run        blockages
   ============================ =========== ========== ========== ==========
   Setup WNS (ps)               -676.9      -263.9     -194.6     -234.7
   Setup TNS (ps)               -14,915.6   -17,372.6  -3,239.2   -2,035.0
   Hold WNS, ideal clocks (ps)  -7.4        -7.4       -7.4       -7.4
   Placed cells (taps apart)    22,793      22,601     22,779     24,795
   Die (um)                     514.9 x     514.9 x    511.9 x    511.9 x
                                367.7       367.7      365.6      365.6
   ============================ =========== ========== ========== ==========

The first run's worst paths were ``scan_en`` into the slices, which
sign-off holds by case analysis; the flow SDC now bounds ``scan_en`` and
``scan_mode`` by the shift period. The blockages moved the north slices'
logic beside the cluster, which cut the failing endpoints and TNS but
lengthened the merge's wires.

3. Slow paths and their RTL causes
==================================

In the last run the failing paths are these:

.. code-block:: text

   rst_n -> in_ready (output)              -234.7 (VIOLATED)
   u_merge.pointer -> u_slice_2/res_ready  -178.9 (VIOLATED)
   u_merge.pointer -> u_merge.out_header   -176.5 (VIOLATED)
   rst_n -> post_ready, out_valid          -117.2 (VIOLATED)

- ``rst_n`` and ``u_core_reset.u_second`` to ``in_ready``, ``post_ready``
  and ``out_valid``: the ready and valid outputs are forced low by the core
  reset synchronizer's output through the scan bypass (AOI21, INV), then
  six buffers across the die (about 500 ps) to one AND gate by the port.
  The forcing gate needs a copy of the synchronizer output by each port
  group; logic depth is not the cause.
- ``u_merge.pointer`` to ``u_merge.out_header`` and ``out_data``: six
  gates of round-robin arbitration (OA211, OR2, AND4, AND2, AND4, OR2),
  then the grant fans out over about 300 ps of wire to the 320-bit
  output mux. A registered one-hot grant ahead of the mux removes the
  arbitration from the mux cycle.
- The same grant drives ``res_ready`` back into the slices, through about
  500 ps of wire to the northwest slice, which needs it 295 ps before the
  edge for its output queue. A registered ready, with a skid entry in the
  merge, breaks this loop between the levels.

4. Scan chains
==============

The top holds 4,940 scan flops (4,842 on ``clk``, 98 on ``hclk``; the two
on ``tck`` stay out with the TAP). Each slice chain holds 2,076 or 2,077
flops, so two top chains carry 12,460 flops in their six slice chains and
four carry 10,383 in five. Balance within 2% needs 8,308 top flops. The
top flops fill the four shorter chains to 11,617 or 11,618, and the two
longer chains take none:

.. code-block:: text

   scan chains: 12460 12461 11617 11618 11618 11618
   FAIL chain balance 0.0677 (11617 to 12461)

5. Congestion
=============

A global route of the last run, capped at five overflow passes
(``make congestion-cfm_top``), finished with congestion: 10,000
horizontal and 10,000 vertical GCells, the most the report lists of each,
with a total overflow of at least 28,231 tracks. The overflow lies over the
slices and in the channel between their rows, most of it over the
northeast slice and east of it (x 350 to 450 um, y 150 to 250 um). Over a
slice only M7 is left to the top, and it runs north and south, so every
east-west leg of the north slices' spine and return nets (about 1,800 pins
on their south edges) must use the 12 um channel or drop to the south
band. The return nets of the northeast slice, bound for the merge in the
east column, take the shortest way through the channel.

6. Checks
=========

``scripts/check_floorplan.tcl`` passes 33 of 34 items on the last run and
fails the chain balance above. ``signoff run signoff/cfm_top.toml --early``
on the last run gives PARTIAL, with lock, placement, exceptions,
constrained and sdc passed.

7. Not run or unchecked
=======================

No clock tree or detailed route was made, so hold figures are from ideal
clocks. The congestion figures come from a global route capped at five
overflow passes.

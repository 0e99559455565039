.. ======================================================================
.. place_cfm_top.rst
.. Top placement runs and their findings
.. ======================================================================

===========================
Top placement record
===========================

The top was synthesized at the slow corner with the four slices as black
boxes by the slice's placed timing view, then taken through the project's
floorplan, power grid, scan replacement, global placement with the six
chains stitched through the slices, and detailed placement. Timing is at the
slow corner with ideal clocks, 5% derates and the specification's
uncertainty, on placement parasitics. The slice view is an estimate from the
slice's placement.

1. Floorplan
============

The floorplan script derives the outline from the slice's outline
(191.38 x 136.62 um): a 2 x 2 cluster in the northwest with 12 um channels,
the west column, the south band (66.18 um) and the east column (71.87 um),
at 1.4:1. The die is 514.94 x 367.74 um, and the northeast keep-out is a
square of 73.44 um, a fifth of the die height, blocked for placement and for
routing on M1 to M7. The top's own cells take 6,111 um2 of 66,970 um2 of
free area, so the top is sized by the cluster and the keep-out, not by its
logic.

2. Timing
=========

Three runs were made as the fanout trees and the floorplan changed. The
worst setup slack went from -676.9 ps to -263.9 ps and then -194.6 ps. In
the last run every failing path starts at ``rst_n``:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: in_ready (output port clocked by clk)
                               -194.6   slack (VIOLATED)
   Startpoint: rst_n (input port)
   Endpoint: out_valid (output port clocked by clk)
                               -104.3   slack (VIOLATED)
   Startpoint: rst_n (input port)
   Endpoint: post_ready (output port clocked by clk)
                                -75.2   slack (VIOLATED)

These are the asynchronous assertion paths that force the ready and valid
outputs low. ``rst_n`` lands on the south edge and reaches the west and east
ports through the reset synchronizer's scan bypass and the output AND gates,
about 900 ps of wire and buffers against 706 ps (one period less the
470 ps output budget). The cause is the pin and gate placement, not logic
depth. A copy of the forcing gate by each port group, fed from the reset
pin, is the fix in view; it has not been made. Register-to-register paths
meet.

3. Scan
=======

The six chains hold 12,460, 12,461, 11,617, 11,618, 11,618 and 11,618
flops, 7% apart against the 2% target. Two chains thread six slice chains of
2,076 or 2,077 flops and four thread five, and the top's 4,940 own flops are
too few to fill the four shorter ones to the length of the two longer ones
(that needs about 8,300).

4. Not run or unchecked
=======================

No clock tree, global route or congestion map was made at the top, so hold
figures are from ideal clocks and there is no overflow figure. The top's
scan shift simulation and ``signoff run --early`` on the placed top with the
slice's three corner views were not run.

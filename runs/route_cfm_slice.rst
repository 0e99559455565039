.. ======================================================================
.. route_cfm_slice.rst
.. Slice clock tree, routing and first full pass
.. ======================================================================

=============================
Slice first full pass record
=============================

The slice was taken from placement through the clock tree and the global
route with the project's stages, and into detailed routing, which had not
ended when this record was written. Timing in the flow is at the slow
corner (SS) for setup and the fast corner (FF) for hold, both loaded in
one session, with propagated clocks, 5% derates and the specification's
uncertainty.

1. Scan order and congestion
============================

The first clock tree ran on the placement of the trial netlist. A global
route of it without overflow passes put 104.5% of M3's tracks in use
against 36% of M4's, and after 45 minutes of overflow passes the router
had not finished. The overflow lay between 20 and 70 um above the south
edge. Measuring the wire between each scan flop's QN and the next SI
showed the cause:

.. code-block:: text

   scan hops 16606 total 486801 um vertical 475531 um

The serpentine that orders the chains sorted its flops by position along
the band first and by band second, so every chain ran from west to east
over the whole height of the block, about 29 um up or down at each hop.
With the sort fixed, band first, the same placement gave 58,304 um. The
following table compares global routes of the global placement with no
overflow passes, at the layer adjustments the flow now uses (0.05 on the
vertical layers M3 and M5, 0.2 on the others).

.. table:: Scan order against routing demand

   ============================== ============= =============
   Figure                         Old order     Band first
   ============================== ============= =============
   Scan wire between flops (um)   491,060       58,304
   Routing demand (GCell edges)   1,704,134     816,473
   M3 demand against its tracks   77.3%         36.7%
   Overflow (tracks)              176,822       93
   Setup WNS at placement (ps)    +1.4          +81.4
   ============================== ============= =============

The congestion recorded at placement in the trial netlist's runs was the
same cause, and not the input queue's wiring. A global placement with the
router's own congestion estimate (``-routability_use_grt``) was also
tried first. It crashes in legalization together with the timing-driven
mode (a floating-point exception in the detailed placer), and it did not
lower the demand once the chains were stitched, so the flow keeps the
timing-driven placement.

2. Clock tree and hold
======================

The tree takes the SRAMs' clock pins off before it is built and joins
each to the nearest leaf of the register tree afterwards. Hold repair at
the fast corner first used the platform's buffers, since the platform bars
every cell named ``*xp*``, the delay cells among them. The following table
gives the repairs.

.. table:: Hold repair after the tree

   ===================================== ========= ========= ============ =========
   Run                                   Margin    Endpoints Cells added  Result
   ===================================== ========= ========= ============ =========
   old scan order, buffers               10 ps     7,672     11,572 BUFx2 -22.0 ps
   old scan order, delay cells           10 ps     7,671     8,144 HB4    met
   band-first order, delay cells         10 ps     12,700    12,418 HB4   stopped
   band-first order, delay cells         3 ps      8,395     8,832 HB4    met
   ===================================== ========= ========= ============ =========

With short scan hops nearly every QN to SI path is within 10 ps of its
hold limit, so a 10 ps margin gives almost every flop a delay cell and
reached the repair's buffer limit (RSZ-0060). The slice keeps 3 ps, since
routed wires only add delay on such hops. After the tree, setup slack is
+43.4 ps and hold -1.0 ps on placement parasitics, with the registers'
mean clock arrival at 340 ps (SS) and 196 ps (FF), and 67% utilization.

3. Global route
===============

The global route finished without overflow at the first pass, so it wrote
no congestion report. Repair on its parasitics added 96 delay cells for
hold. Setup slack was +26.5 ps and hold -5.3 ps on global-route
parasitics.

4. Detailed route
=================

The detailed route runs on six threads and took 26 GB. The following
table gives the violations after each of its passes. The first three
passes took about 38, 30 and 25 minutes, the later ones a few minutes
each.

.. table:: Detailed route passes

   ========= ============
   Pass      Violations
   ========= ============
   0         32,031
   1         5,556
   2         4,457
   3         197
   4         12
   5         5
   6         4
   7         4
   ========= ============

The route was in its eighth pass, on the four violations left, when this
record was written, so it had not written its database.

5. Not run or unchecked
=======================

The filler, the extracted parasitics, the GDS, the routed views and the
whole sign-off run follow the detailed route and were not reached, so the
slice's DRC, LVS, IR drop, antenna and timing in every mode are not on
record. The scan shift simulation passed on the global-route database
(8 of 8 chains, each 2,076 or 2,077 flops with the delay cells in their
paths).

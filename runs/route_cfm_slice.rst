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

The first detailed route ran on six threads and took 26 GB. It reached
four violations at pass 6 and kept them, and each stubborn-tiles pass
from pass 8 on took about 20 minutes, so it was stopped in pass 8. The
route now stops after pass 8 and runs on twelve threads, and a scripted
ECO stage reroutes any nets that the router's report still names. The
second run repeated the first pass for pass (same violation counts) and
cleared the last four in pass 8. The following table gives the
violations after each pass of the second run and its elapsed times.

.. table:: Detailed route passes, twelve threads

   ========= ============ ============
   Pass      Violations   Minutes
   ========= ============ ============
   0         32,031       23.1
   1         5,556        28.5
   2         4,457        26.9
   3         197          15.9
   4         12           4.0
   5         5            2.6
   6         4            2.3
   7         4            2.3
   8         0            5.7
   ========= ============ ============

The whole route took 1 h 51 min with pin access, 29.8 GB at its peak, and
left no antenna violation (``check_antennas``). The ECO stage found no
violation to reroute.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:21:30, elapsed time = 01:51:26, memory = 25424.11 (MB), peak = 29799.60 (MB)
   route_eco: round 1, 0 violations on 0 nets

5. Finish and views
===================

Fillers of every threshold flavour were placed, the parasitics extracted
with the platform's rules, and the GDS streamed by KLayout from the final
DEF. The flow's own report on extracted parasitics at the final stage
gives the following figures, with the slow and fast corners loaded in one
session and one SPEF.

.. code-block:: text

   worst slack max 147.4
   tns max 0.0
   worst slack min -62.5
   Design area 16318 um^2 67% utilization.
   cells by threshold (physical cells and macros apart): L 35675 R 25144 SL 7419 macro 4 physical 81673

Setup gained 121 ps from the global route's estimate. Hold misses by up to
62.5 ps at the fast corner, at the SRAMs' data pins from the input queue
and from the scan inputs into the first flops of the chains. The SLVT
share is 10.9% of 68,238 cells. The abstract and the three timing views
were written from the final database, one corner a session. The routed
layout is in the picture below (routing metals only, drawn by
``make picture-cfm_slice``).

.. image:: final_cfm_slice.png

6. Sign-off
===========

SIGNOFF_PLACEHOLDER

7. Not run or unchecked
=======================

The filler, the extracted parasitics, the GDS, the routed views and the
whole sign-off run follow the detailed route and were not reached, so the
slice's DRC, LVS, IR drop, antenna and timing in every mode are not on
record. The scan shift simulation passed on the global-route database
(8 of 8 chains, each 2,076 or 2,077 flops with the delay cells in their
paths).

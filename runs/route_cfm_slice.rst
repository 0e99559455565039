.. ======================================================================
.. route_cfm_slice.rst
.. Slice clock tree, routing and first full pass
.. ======================================================================

=============================
Slice first full pass record
=============================

The slice was taken from placement through the clock tree, the global and
detailed routes, the finish and the GDS with the project's stages, and
through a whole sign-off run. Timing in the flow is at the slow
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

The whole ``signoff run`` of the slice at commit 6c147dc took
41 minutes on six jobs. Its verdict was FAIL, with 23 checks passed. The
following table gives the checks that failed and what became of each.

.. table:: Slice sign-off, first whole run

   ============ ============================================ =====================================
   Check        Result                                       State
   ============ ============================================ =====================================
   structure    8 lockup latches, 40 reserved inputs and 5   listed under [[allow]] with reasons,
                fixed result bits not listed                 passes (``--only structure``)
   slack        hold -7.9 ps at FF on 68 of 33,738           pending
                endpoints, -3.1 ps at SS on 7, all scan hops
   clocks       clock slew 200.3 ps at TT on 4 lockup        pending
                latches, against 60 ps
   electrical   94 ports with no buffer, 11 pins slew up to  pending
                345.2 ps at SS, against 320 ps
   record       no row in runs/signoff.csv                   run again with ``--record``
   ============ ============================================ =====================================

The lines that the command printed for the timing and clock checks were
as follows.

.. code-block:: text

   fail hold/func/FF: -0.007914 ns (at least 0), u_slots.g_slot[13].slot_q[2]$_DFF_P_/QN to u_slots.g_slot[20].slot_q[19]$_DFF_P_/SI; 68 of 33738 endpoints miss, by 0.08925 ns in all
   fail slew/func/TT: 200.29 ps (at most 60), scan_lockup_5_0/CLK; 4 of 16621 pins over
   fail port_buffers: 94 ports meet logic with no buffer or pad between: cfg_valid, frag_valid, res_data[0], res_data[10], res_data[11] and 89 more

DRC, LVS, equivalence, gate-level simulation, crossings, power, IR drop,
routing, macros, placement, grid, size, coverage, bench, mutants, rtl,
design, sdc, constrained and exceptions passed. Setup is met in every
mode and corner, by 8.7 ps at SS in func and scan_capture. The figures
that the run gave are in the following table.

.. table:: Slice sign-off figures

   ============================== ==============
   Figure                         Value
   ============================== ==============
   Placed cells                   68,238
   Utilization                    66.9%
   Wire length                    538,804 um
   DRC violations                 0
   Power (workload)               36.16 mW, 25.79 mW of it in the SRAMs
   IR drop                        0.36% (2.53 mV)
   Mean clock arrival (SS)        322.3 ps
   Clock skew                     64.2 ps
   Lines and branches covered     99.2%, 97.8%
   Mutants caught                 96.7%, 95.0% of control mutants
   ============================== ==============

The eight lockup latches stand by the scan_out pins at the south edge, and
the stitching stage clocks each from the leaf net of its chain's last flop,
which lies elsewhere in the block, so four of them get a long unbuffered
clock wire. The slice's flow inserts no port buffers. Hold was repaired
with a 3 ps margin on estimated parasitics. A scripted ECO on the routed
database (hold delay cells, port buffers and the latches' clock) is the
fix, and it has not run.

7. Not run or unchecked
=======================

The scan shift simulation passed on the final netlist (8 of 8 chains,
each 2,076 or 2,077 flops, ``make scan-sim-cfm_slice``). Flat timing with
the top, the targets script and the structural proof of the scan hops
need the top's final netlist and are recorded with the top. No hold ECO
has run on the routed slice.

.. ======================================================================
.. slice_closure.rst
.. Slice hold, scan hops, lockup clocks and port buffers
.. ======================================================================

==============================
Slice closure record
==============================

The clean-checkout pass left three classes open at the slice: hold on
scan hops, the lockup latches' clock slew and unbuffered ports. All three
were fixed in the slice's flow before routing, in one run judged at the
clock tree and the global route and then routed (commit dc0d028, with
the abstract of commit 50b10cf). Timing is at SS for setup and FF for
hold, with 5% derates and the specification's uncertainty.

1. Hold and scan hops
=====================

The clean-checkout sign-off run read:

.. code-block:: text

   hold -7.9 ps at FF on 68 endpoints, all scan hops (QN to SI)
   u_slots.g_slot[13].slot_q[2] -> u_slots.g_slot[20].slot_q[19]/SI
     launch clock 173.8 ps, capture clock 216.2 ps (two slot clock gates)

Consecutive flops of a chain sat on different clock leaves, and most of
the 8,928 delay cells (13% of the cells) served such hops. Each gated
branch of the tree was also built from a clock gate that the placer had
left where its enable pulled it: an input queue entry's 316 registers
spread over up to 177 x 89 um.

The fix has four parts. Before the tree, each clock gate moves to its
registers' centroid, and a gate whose registers span more than 60 um is
cloned once for each part of a grid over them (80 gates, 137 clones).
The tree balances levels across gated and free branches. After the tree,
the chains are joined again by leaf: the flops of one leaf stay together,
leaves follow the serpentine of their centres, and every chain keeps its
length and its scan_in net and lockup latch. Hold is then repaired with a
12 ps margin at the tree and at the global route, since hops repaired to
0 ps on global-route estimates read -7.9 ps at sign-off, and flat timing
reads a block's hold a few ps worse than the block alone.

.. table:: Slice hold before and after

   ================================ ============== ====================
   Figure                           Clean pass     This run
   ================================ ============== ====================
   clock gates / clones             80 / 0         80 / 137
   hops between leaves              not counted    1,777 of 16,605
   hold delay cells after the tree  8,832          1,810
   hold delay cells after the route 8,928          1,960
   mean register clock at SS        339 ps         299 ps
   setup at the global route        +26.5 ps       -1.2 ps
   hold at the global route (FF)    -5.3 ps        +7.8 ps
   ================================ ============== ====================

The move of the gates alone, without clones, gave 2,806 cross-leaf hops
and 2,998 delay cells at the tree (a run stopped at its global route).

2. Lockup latch clocks
======================

The clean-checkout sign-off run read 200.3 ps of clock slew at TT on four
lockup latches, against 60 ps. Each latch stands by its scan_out pin but
took its clock from the leaf of its chain's last flop, up to the block's
width away. The latches now leave the tree before it is built and join
the nearest leaf of the register tree afterwards, as the SRAM clock pins
do.

3. Port buffers
===============

The clean-checkout sign-off run read 94 ports that reach logic without a
buffer. The placement stage now buffers every port but ``clk`` before the
repair (BUFx4 on inputs, BUFx8 on outputs, which drive the top's wires
over the neighbouring slice) and stops if any port still meets logic
without one.

4. Global route and detailed route
==================================

The global route ended without overflow (1,010,752 of 3,239,020 tracks,
31.2%).

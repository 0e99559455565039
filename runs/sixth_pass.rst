.. ======================================================================
.. sixth_pass.rst
.. Slice abstract, north lockup clocks and the top's global route
.. ======================================================================

============
Sixth pass
============

This pass started as a clean-checkout ``make signoff`` of commit 18822e7
on a new machine, with an empty build folder. The slice ran from
synthesis to sign-off: its detailed route ended without violation after
pass 8 (2 h 3 min on twelve threads), and ``signoff run --record`` gave
SIGNOFF PASS with 28 checks (setup +10.8 ps, hold +2.6 ps, 36.7 mW),
with the slice's scan shift (8 of 8 chains, shift and capture) and the
four-state check (744 checks) passing beside it. The top stopped at its
global route, so the pass gave no top sign-off run. Two top variants were
then taken from the pass's own top placement through the clock tree and
global route again, in a copy of its build folder. Setup is at SS and
hold at FF, on the global route's estimates.

1. Slice abstract over the whole die
====================================

The fifth pass's two LVS shorts were top nets on M3 in the 2.16 um
between the slice's core and its east edge, where the slice's own wires
also run. The abstract's obstructions now span the slice's die and not
its core alone (commit 18822e7). The top was synthesized and placed on
that abstract. Its first global route had no overflow after 4 overflow
passes (1 min 32 s). LVS has not been run on it, because the top did not
reach its detailed route.

2. North lockup latches on the slice's clock net
================================================

A lockup latch ahead of a slice now takes the slice's clock pin net where
that buffer stands nearer than the register leaf it was joined to
(commit 18822e7). The tree stage joined three:

.. code-block:: text

   scan_lockup_3_0 joined to u_slice_3_clock_buffer's net, 80 um away
   scan_lockup_4_0 joined to u_slice_3_clock_buffer's net, 80 um away
   scan_lockup_5_0 joined to u_slice_2_clock_buffer's net, 79 um away

No lockup latch pin is among the global route's slew violations. The
sign-off clock check has not run on this layout.

3. Repair after the global route
================================

The setup repair after the global route stopped the stage:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -64.216 | -50247.6 | -1940.7 | 162 | u_ingress.u_spill.g_entry\[0\].entry_q\[302\]$_DFF_P_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (476, 21) usage=65535 limit=3400

Gcell (476, 21) is 0.57 um square at x 271.3 um, y 12.0 um, in the band,
with no macro, blockage or pin in it. The repair's first move is the
removal of a buffer, and the slew repair had just put 1,263 buffers into
the same incremental route, so the count of an edge ran below zero. The
setup repair now keeps its buffers (``-skip_buffer_removal``, commit
577bd02), and the stage then completed.

4. Clock port buffer, tried and taken out
=========================================

On that route, five of the 18 slew pins were on the clock port's own net
(``clkbuf_0_clk/A`` 361.9 ps, the slices' first repeaters 342.1 to
350.4 ps, ``clk`` 337.6 ps). The port's net runs from the pin at x 239 um
on the south edge to the tree's root buffer at y 122.6 um and to the
four slices' repeater chains, on the port's driving cell. A buffer by
the pin (commit 3f09a52) took those pins off the list and the registers'
mean clock arrival from 616.1 to 527.4 ps, but the rest of the route
came out worse, so it was taken out again (commit 6d44d91):

.. table:: Top global route, same placement

   ============================== ================== ==================
   Figure                         Commit 577bd02     Port buffer
   ============================== ================== ==================
   overflow                       0                  0
   mean clock arrival at SS       616.1 ps           527.4 ps
   setup, TNS                     -27.4, -954.4 ps   -77.3, -541.7 ps
   hold                           +3.2 ps            -7.6 ps
   hold delay cells added         363                393
   slew pins, worst               18, 386.2 ps       27, 500.3 ps
   ============================== ================== ==================

The worst paths of the port-buffer variant were not read.

5. What was not run
===================

The top's detailed route and sign-off, flat timing, the top's scan and
BIST simulations and the hand-off views did not run in this pass. A change
that registers the core reset once more for each slice and for the top's
units, aimed at the flat-timing miss (the tree stage of this pass read
-106.5 ps into ``u_slice_3/rst_n`` before its repair), was written on a
branch and its bench runs had not ended, so it is not part of this
pass.

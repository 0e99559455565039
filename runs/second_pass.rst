.. ======================================================================
.. second_pass.rst
.. Both levels rebuilt on the closure flow
.. ======================================================================

=============================
Second clean-checkout pass
=============================

``make signoff`` ran from a fresh clone of commit 8b2c82c, with an empty
build folder, on the 15-core machine. It was the first run of the closure
flow from the RTL at both levels: the slice with its ports buffered, its
clock gates cloned to their registers and its chains joined again by
leaf, and the top with the 12 um row channel, the stage strips and the
same clock-tree care. Timing is at SS for setup and FF for hold, with 5%
derates and the specification's uncertainty.

1. Run
======

The first attempt, from commit 629b212, stopped after 20 minutes because
the four-state check found no SRAM models in its elaborating mode, and
make then started no further job. Commit 8b2c82c builds the models in
both modes, expects HREADYOUT high while HRESETn is low (the RTL change
that the AHB-Lite protocol asks for), and runs the first part of
``make signoff`` with ``-k``. The pass then began at 08:59 UTC.

The following table gives the stage times, from the stage logs'
timestamps. The slice's detailed route shared the machine with the top's
tree and global routes and, for 23 minutes, with a CI run.

.. table:: Stage times of the second pass

   =========================== ============ ============ ===================
   Stage                       Slice        Top          Note
   =========================== ============ ============ ===================
   synthesis                   3 min        2 min        top after the
                                                         slice's abstract
   floorplan to placement      10 min       13 min
   abstract, tree, views       6 min        9 min (tree)
   global route                1 min        19 min       top: 15 overflow
                                                         passes
   detailed route              over 4 h  not run      twelve threads
   =========================== ============ ============ ===================

The top's first global route at commit 8b2c82c stopped in its setup
repair (GRT-0228), and a second at commit c3b80aa in the incremental
route after its hold repair, which was stopped after 55 minutes. Both are
in the top row channel record. The top was routed globally again at
commit 79fb6b2 in the same clone, after a fast-forward to that commit,
which changed only the top's routing settings, the documents and the
targets script's plan. Its tree and global route then ran again, and
every slice stage kept its database, since the slice's inputs were
unchanged. The top's detailed route waits for the slice's, since the two
together would not fit in memory, and the slice's took too long for the
top's to run in this pass.

2. Slice
========

The slice repeated its runs of the slice closure record exactly:

.. table:: Slice stages of the second pass

   =========================== ========== ========== ========== ============
   Stage                       Setup (ps) Hold (ps)  Cells      Hold cells
   =========================== ========== ========== ========== ============
   placement                   +64.3      +18.4      54,801     0
   clock tree                  +19.7      +9.7       60,191     1,810
   global route                -1.2       +7.8       60,341     1,960
   =========================== ========== ========== ========== ============

Setup and hold are the flow's own reports (SS and FF, placement and
global-route parasitics). The detailed route took longer than in the
first pass and left more violations after each pass:

.. table:: Slice detailed route, twelve threads

   ========= ============ ============ ============
   Pass      Violations   Minutes      First pass
   ========= ============ ============ ============
   0         42,592       41           32,031
   1         8,943        60           5,556
   2         7,047        49           4,457
   3         576          35           197
   4         182          14           12
   5         86           9            5
   6         26           30           4
   7         21           21           4
   ========= ============ ============ ============

The cloned clock gates (137 more cells on the clock), the port buffers
along the south edge and the chains joined by leaf all add short wires
in the densest rows, which the router takes more passes to clear.

The last pass (8) was running when this record was written, and the
slice's route ECO stage, finish, views and its ``signoff run`` with
``--record`` had not run.

3. Top
======

The top's placement, tree and global route are in the top row channel
record. In short: placement +34.8 ps, 38,644 cells; tree -31.4 ps setup
and +6.5 ps hold with 3,246 hold cells, mean register arrival 720.6 ps
at SS; global route without overflow after 15 passes, where setup reads
-315.9 ps and hold -144.1 ps on its parasitics with no repair. The
placed-design floorplan check passed every item (35 of 35), with every
channel at 12.0 um and the six chains at 12,613 to 12,614 flops.

4. What was not run
===================

The top's detailed route, filler and GDS, the routed views, the top's
``signoff run``, flat timing, the targets script, the scan hop proof, the
final-netlist scan and BIST simulations at the top and ``make handoff``
did not run in this pass. The four-state check passed (744 checks), and
the slice's placed-design floorplan check passed in the CI run of commit
c3b80aa (27 of 27).

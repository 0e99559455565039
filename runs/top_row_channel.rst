.. ======================================================================
.. top_row_channel.rst
.. Top floorplan with the 12 um row channel
.. ======================================================================

===============================
Top row channel record
===============================

The clean-checkout pass built the top with a 30.24 um channel between the
slice rows, against the 12 um that the requirements allow, because the
north slices' buses ran east along it to the merge (453 nets) and west to
the ingress (213 nets). The floorplan settings check judged only the
column channel. This record covers the runs that restored the 12 um
channel at the frozen outline. Timing is at SS for setup and FF for hold,
with 5% derates and the specification's uncertainty.

1. Checks
=========

The settings check now judges both channels, and a floorplan-only mode
judges the floorplan database without placement, so that CI runs it on
the top's floorplan stage. On the 30.24 um floorplan of the clean-checkout
pass both failed:

.. code-block:: text

   FAIL settings: row channel 30.24 um
   FAIL channels 12.0 30.24 30.24 12.0 um
   22 passed, 2 failed          (floorplan stage)
   32 passed, 3 failed          (placed design, with the chain balance)

On the new floorplan and placement every item passes, the chain balance
too (35 passed, 0 failed).

2. Floorplan
============

The outline stays 512.784 x 366.12 um. With a 12 um row channel the south
band takes the 18.24 um and grows to 66.72 um. The RTL gained a return
stage for each slice, an output register, a spill register and a
registered post offer (Dangjin-CFM Specification, Sections 2.4 to 2.7).
Each return stage sits in a 20 um strip at the top of the band under its
slice's column, the spill register and the command register in a strip
under the column channel, and the output register in a 24 um strip at the
east end of the band by the out_* pins, which moved there from behind the
dependent-send tables.

The placer's own regions diverged at once on this design:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

So the stages' registers are spread over their strips after global
placement, with the cells that feed only the stage or the slices' pins,
and held while the rest is placed again incrementally. The first try held
the registers alone. Their select and pin logic stayed in the row channel
by the north slices' pins, and a ready register drove its 331 selects
through 400 um of repair buffers (-512.3 ps at placement). Taking the
stage's cones with it gave -231.7 ps, and then +34.8 ps once the
AHB-Lite clock's flops led the chains and the spill queue's read select
stayed by the queue (cones two cells deep there).

3. Global route
===============

.. table:: Top runs with the 12 um channel

   ======================== ========= ========= ========= ============ =====================
   Run                      Placement Tree      Tree hold First-pass   Global route
                            WNS (ps)  WNS (ps)  (ps)      overflow
   ======================== ========= ========= ========= ============ =====================
   registers held           -512.3    not run   not run   not run      not run
   cones six deep           -231.7    -9.2      -207.4    217,425      stopped at 6 passes
   cones by stage, hclk     +34.8     -31.4     +6.5      116,544      0 after 15 passes
   first in the chains
   ======================== ========= ========= ========= ============ =====================

In the second run a chain ended on AHB-Lite clock flops, so its last
lockup latch, now on the nearest register leaf, took the AHB-Lite clock's
tree by the slice's pin (hold -497.9 ps before repair). The chains now
take those flops first.

The first global-route pass of the last run overflowed on the horizontal
layers only (M2 47,189, M4 24,011, M6 45,271), at the top edge of the band
under the east column of slices, where the return buses, the merge and
the band's own logic meet, and over the south slices, where no horizontal
track is open. The overflow passes cleared it in 15 passes (12 min). The
picture shows the top after its tree in the pass of commit 8b2c82c,
drawn by ``make map-cfm_top``: slices and SRAMs dark grey, cells grey by
density, and the return stages (blue), the spill register (orange), the
command register (purple) and the output register (green) by their
registers. The congestion report of that pass's route holds no overflow
to draw.

.. image:: top_row_channel.png

4. Setup repair after the global route
======================================

The setup repair after the global route stopped again, as in the first
full pass:

.. code-block:: text

   Signal 11 received
   2# rsz::RepairSetup::setupMoveSequence(...)
   3# rsz::RepairSetup::repairSetup(...)

From the saved unrepaired database it crashed again within a minute with
every move but the threshold-voltage swap, and got further without that
move, so the flow left the swap out at the top (commit 629b212). In the
pass of commit 8b2c82c the repair then stopped on its first move, in the
router's incremental update rather than in the resizer:

.. code-block:: text

   [INFO RSZ-0094] Found 889 endpoints with setup violations.
   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -332.055 | -69766.6 | -86598.5 | 889 | u_spill_stage.main_beat\[231\]$_DFF_P_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (774, 292) usage=65535 limit=3300

An edge usage of 65535 is a 16-bit count run below zero, so the
incremental update lost track of a route that the 15 overflow passes had
moved. Neither failure names a net or a cell of the design. The top
therefore repairs only hold after its global route and is judged on its
detailed route (commit c3b80aa), which read setup 221 ps better than the
global route in the clean-checkout pass (-114.5 to +106.5 ps).

With the setup repair left out (pass of commit c3b80aa), the hold repair
after the global route found 1,918 endpoints below its 10 ps margin,
resized 2 cells and inserted 9 buffers, and stopped short of the margin:

.. code-block:: text

   [INFO RSZ-0046] Found 1918 endpoints with hold violations.
       0 |  0 | 0 | 0 | +0.0% | -190.627 | -40536.914 | u_ingress.u_spill.g_entry[1].entry_q[170]$_DFF_P_/SI
   final |  2 | 9 | 0 | +0.2% |  -76.629 |    -96.768 | u_ingress.u_spill.g_entry[1].entry_q[170]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The incremental route after it took off the clock nets' non-default
rules to lower congestion and was still in its overflow passes after 55
minutes, where the whole first route had taken 15. It was stopped, and
the top now goes from its tree to its detailed route without a repair on
global-route parasitics (commit 79fb6b2). The hold figure at the tree
(+6.5 ps) against -190.6 ps on the same placement with global-route
parasitics comes from the clock. The global route's hold report of the
pass without the repair (-144.1 ps at FF) reads:

.. code-block:: text

   u_ingress.u_spill.g_entry[4].entry_q[190] -> u_ingress.u_spill.g_entry[3].entry_q[180]/SI
     launch clock network delay   383.2 ps
     capture clock network delay  635.2 ps
     slack                       -144.1 ps

The spill queue's entry 3 branch arrives 252 ps after its neighbour on
global-route parasitics, and the next worst paths end on the same
entry. Its gate and leaves are fed through the band's congested tracks,
which the tree's placement-parasitic estimate did not see.

.. table:: Top repair after the global route, three attempts

   ============================== ================================ ===================
   Attempt                        Tool's stop                      Result
   ============================== ================================ ===================
   setup repair, every move       signal 11 in setupMoveSequence   no database
   setup repair without Vt swap   GRT-0228, edge usage 65535       no database
   hold repair only               overflow passes past 55 minutes  stopped, no database
   ============================== ================================ ===================

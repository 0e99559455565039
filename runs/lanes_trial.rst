.. ======================================================================
.. lanes_trial.rst
.. Choice of LANES from throughput and size
.. ======================================================================

=====================
LANES trial
=====================

``LANES`` is set nearest a placed slice of 26,000 cells among the values
that keep the workload goal of 990 ingress beats per kcycle. A beat of eight
FP32 values takes ceil(8 / LANES) lane cycles, so 4, 5 and 6 lanes give the
same two cycles and 5 or 6 only add cells. The candidates below 4 were run
through the workload of the top-level testbench, each in a copy of the
repository at commit 06bc585 with only the package constant changed
(``signoff run signoff/cfm_top.toml --only bench``).

.. table:: Workload throughput by LANES

   ======= ============ ===================================================
   LANES   Lane cycles  ingress_beats_per_kcycle (seeds 1 to 6)
   ======= ============ ===================================================
   2       4            933.2 (seed 1 only)
   3       3            990.5, 994.4, 991.9, 995.3, 984.8, 990.1
   4       2            1000.0 for seeds 1 to 8
   ======= ============ ===================================================

Two lanes miss the goal by 57 beats per kcycle. Three lanes pass on five
seeds and miss on the fifth (984.8), because a run of consecutive steps on
one slice outlasts the 28-entry queue at three lane cycles a beat. Only four
lanes hold the goal on every seed, so ``LANES`` stays at 4.

At 4 lanes the first synthesis of the slice gave 57,985 cells
(13,168 um2), more than twice the 26,000-cell estimate. The adder lanes
(about 3,400 cells each) and the 28-entry input queue (about 15,600 cells)
account for most of the difference. The slice at 2 and 3 lanes was not
synthesized, because neither keeps the goal. The size target is listed as
missed in the README, and the locked ceiling of 1.5 x 52,000 synthesized
cells is met.

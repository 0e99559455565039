.. ======================================================================
.. seventh_pass.rst
.. Core reset registers, clock root at the pin and the top's route
.. ======================================================================

==============
Seventh pass
==============

This pass ran on a new machine with an empty build folder. The slice was
built from a clean checkout of commit a8c328a by ``make
signoff-cfm_slice final-scan-sim-cfm_slice``. Its RTL and flow did not
change in the pass, so the later commits leave its stages as they were.
The top was built in a second clone, first at commit a8c328a to judge
the clock root, then at the commits that follow, on the slice's clock
tree views, with the routed slice's folder copied in (with its hashes)
once its detailed route had ended. It is therefore not a clean-checkout
pass of one commit. Setup is at SS and hold at FF. Figures at the global
route are the flow's estimates.

1. Core reset registers
=======================

Flat timing on the fifth pass's first layout missed setup by 172.4 ps from
the core reset synchronizer into slice 3, since one net of the
synchronized reset reached every core register of the die. Five registers
on ``clk`` now take it to the top's units (``top_rst_n``) and to each
slice (``slice_rst_n[3:0]``), each bypassed by ``rst_n`` in
``scan_mode`` (commit c7d1952). The core leaves reset on the third ``clk``
edge after ``rst_n`` rises. The function checks on that RTL:

.. table:: Function checks of the reset registers

   ============================== ==============================================
   Check                          Result
   ============================== ==============================================
   top bench                      12 of 12 runs, with the new ``reset_release``
   top coverage                   99.52% of lines, 99.07% of branches
   top mutants                    29 of 30 killed (the known survivor at the
                                  clock gate of ``u_release.u_records``)
   four-state                     744 checks passed
   synthesis                      9,229 to 9,234 flops, the five names kept
   design review                  row U1, no fault shown
   CI trial (commit a29234e)      passed in 939 s, clean clone, empty HOME
   ============================== ==============================================

2. Clock root at the pin
========================

The sixth pass's global route had five slew violations on the clock
port's own net, which ran 122 um from the ``clk`` pin to the tree's root
buffer and on to the four slices' first repeaters, on the port's driving
cell. The tree stage now moves the root buffer beside the pin and hangs
the slices' branches on its output (commit 93350bd). On the placement of
commit a8c328a:

.. code-block:: text

   clkbuf_0_clk moved to the clk pin at (238.5, 2.6) um, 5 port loads moved onto clknet_0_clk
   u_slice_2: clock pin at 270.7 ps against 220.5, 0 delay buffers
   u_slice_3: clock pin at 254.5 ps against 220.5, 0 delay buffers
   mean clock arrival at SS: 518.1512040205367

No clock pin was left on the slew list, and the registers' mean arrival
fell from 616.1 to 518.2 ps. The north slices' branches (307 and 352 um)
reached their pins 34 and 50 ps after their target, the registers' mean
arrival less the slice's own insertion of 299 ps.

3. Register tree behind delay buffers
=====================================

On the placement of the reset registers' RTL the north slices came 73
and 89 ps late. A slice that is late takes the top's launch late and
its own capture early against the top's registers. The register tree now
hangs behind a head buffer at the root, and delay buffers go ahead of it
until the latest slice meets the target; the early slices then take their
own delay buffers as before (commit a29234e). A first version put every
delay buffer in parallel on the root net, which showed as 30 buffers that
moved the mean arrival by 37.5 ps; it did not land.

.. code-block:: text

   register tree behind its head buffer: latest slice clock pin at 246.1 ps against 193.9
   register tree behind 2 delay buffers: latest slice clock pin at 244.9 ps against 243.0
   u_slice_0: clock pin at 241.7 ps against 243.0, 3 delay buffers
   u_slice_1: clock pin at 236.2 ps against 243.0, 4 delay buffers
   u_slice_2: clock pin at 244.9 ps against 243.0, 0 delay buffers
   u_slice_3: clock pin at 254.9 ps against 243.0, 1 delay buffers

4. Top global route
===================

The table gives the top's global route for each variant. Each route had
no overflow.

.. table:: Top global route by variant

   ========================== ============ ============ ============== ==============
   Figure                     Sixth pass   Root at pin  Reset, root    Reset, root,
                              (577bd02)    (a8c328a     at pin         tree delay
                                           placement)                  (a29234e)
   ========================== ============ ============ ============== ==============
   mean clock arrival at SS   616.1 ps     518.2 ps     478.9 ps       538.5 ps
   latest slice pin, late by  38.1 ps      50.2 ps      89.2 ps        11.9 ps
   setup, TNS                 -27.4,       -87.7,       -101.2,        -77.9,
                              -954.4 ps    -1,013.4 ps  -990.6 ps      -1,997.7 ps
   hold                       +3.2 ps      -0.9 ps      +0.2 ps        -2.2 ps
   hold delay cells added     363          449          not read       2
   slew pins, clock pins      18, 5        36, 0        24, 0          6, 0
   ========================== ============ ============ ============== ==============

5. Setup at the global route
============================

Every setup miss at the last global route ends on the spill queue's
entries (``u_ingress.u_spill.g_entry[*].entry_q``), from the ingress's
first stage (``u_ingress.e1_header``, ``e1_data``). The worst:

.. code-block:: text

   Startpoint: u_ingress.e1_data[243]$_DFF_P_
   Endpoint: u_ingress.u_spill.g_entry[0].entry_q[243]$_DFF_P_
                      590.5  590.5   clock network delay (propagated)
   ...                                (11 buffers, 1,059 ps of wire and buffers)
                      496.8 1672.8   clock network delay (propagated)
                             -77.9   slack (VIOLATED)

The stage's registers stand in the north half of the west column (for
example ``e1_header[46]`` at x 6.6, y 185.5 um), and the spill entries
and the banks' header registers in the band (``entry_q[302]`` at x 181, y
19 um; ``g_bank[1].bank_header[46]`` at x 294, y 49 um). On the route
of section 2 such a net ran east along the row channel to the east column
(its buffers at y 218 um up to x 468 um) and back west along the band,
about 900 um against a direct 265 um down the west column. The setup
repair after the global route reached 0.0 ps on its own estimates, and
the incremental route that ends the stage then routed the repaired nets
around the crowded west column, which gave the misses above. The launch
clock in the west column also arrives 94 ps after the capture clock in
the band. Neither cause was fixed in this pass.

6. West pins along the band
===========================

The ingress's first stage stands by its pins, which spanned the whole
west edge. With the west pins along the band's height, as the east pins
already are (commit b3efe1b), the same RTL and flow gave at the global
route, in a separate build folder from the placement on:

.. table:: Top global route, west pins

   ========================== ==================== ====================
   Figure                     Pins over the edge   Pins along the band
   ========================== ==================== ====================
   setup, clk group           -77.9 ps             -8.8 ps
   setup, all groups, TNS     -77.9, -1,997.7 ps   -37.3, -370.6 ps
   hold                       -2.2 ps              -7.7 ps
   hold delay cells added     2                    300
   slew pins                  6                    18
   routing usage, run time    18.84%, 1 min 26 s   16.77%, 34 s
   ========================== ==================== ====================

The worst of all groups are the flow's maximum-delay paths from the
``rst_n`` pin through the scan bypass into the return stages (-37.3 ps),
which sign-off times only in the scan modes. The floorplan check passed
(24 of 24). This layout has no detailed route or sign-off run yet.

7. Slice
========

The slice's detailed route ended without violation after its passes
(started 18:21, done 20:45 beside the top's stages), and its sign-off
run gave the same figures as in the sixth pass:

.. code-block:: text

   SIGNOFF PASS cfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.010797 hold_slack_ns=0.00255 power_mw=36.705

Its scan shift (8 of 8 chains, shift and capture) passed.

8. Top detailed route and sign-off
==================================

The top of commit a29234e routed in 1 h 10 min on twelve threads (23.7 GB
at its peak) and ended with 6 violations. ``signoff run --record`` on it
gave:

.. table:: Top sign-off run, fifth pass against seventh pass

   ================ ================================ ======================================
   Check            Fifth pass (354b29f)             Seventh pass (a29234e)
   ================ ================================ ======================================
   slack            setup -10.9 ps (30 endpoints),   setup -43.2 ps (10), hold -18.5 ps at
                    hold -8.4 ps at FF (30)          SS (46), -13.7 ps at FF (75)
   electrical       325 slew pins up to 465.7 ps     294 slew pins up to 458.7 ps at SS
   clocks           21 pins over 60 ps, up to 336.0  5 pins over 60 ps, up to 104.5 ps;
                    ps, lockup latches               1 port register 4.6 ps over its skew
   lvs              2 shorts                         pass (the pending row is removed)
   crossings        pass                             pass, 20 of 20 with ``top_rst_n``
   gatesim          pass                             fail, 0 of 24 (section 9)
   drc              pass                             pass (3,669 s)
   routing          pass                             fail: 8 shorts at two places on slice
                                                     1's east edge (the router's 6)
   levels           pass                             fail: the slice's run was of commit
                                                     a8c328a, and the slice's bench reads
                                                     rtl/cfm_top.sv, which changed since
   verdict          SIGNOFF FAIL                     SIGNOFF FAIL: gatesim, routing, lvs
                                                     (its pending row), levels; open:
                                                     slack, clocks, electrical
   ================ ================================ ======================================

The setup misses are the class of section 5. The hold misses are scan
hops in and around the return stages (``u_return_3.skid_beat`` into
``u_regs.spill_count`` SI at FF). Both were read from the run's reports
and not fixed.

9. Gate-level bench
===================

Every gate-level run stopped at the first ``clk`` edge:

.. code-block:: text

   [1000] %Error: cfm_slice_queue.sv:181: Assertion failed in cfm_tb.dut.u_u_slice_0.u_queue: slice input queue overflow

The runs start the netlist's flops from all ones and from random states
with ``rst_n`` low. The synchronizer's flops are set asynchronously by
``rst_n``, but the five distribution registers of section 1 take its
output only on a ``clk`` edge, so a slice whose register starts high
runs the first edge out of reset from its own start state. The RTL bench
starts from a defined state and did not show it, and the design review
took that edge to be harmless. The fix, asserting the five registers
asynchronously with ``rst_n``, was not made in this pass (design review
row U2).

10. Project checks
==================

.. table:: Project checks, seventh pass

   ================== ==================================================================
   Check              Result
   ================== ==================================================================
   flat timing        fail: setup -155.1 ps at SS in func (16 endpoints), from
                      ``u_command.cfg_key[36]`` into slice 2's ``u_match.command_key``,
                      whose top net reaches the slice pin with 1,499 ps of slew and
                      passes a hold cell inside the slice; hold -33.2 ps at SS (124
                      endpoints); hold -71.1 ps at FF in func (633 endpoints, section
                      11); scan_shift met at SS, hold -4.0 ps at FF (2 endpoints)
   four-state         pass, 744 checks
   scan shift, slice  pass, 8 of 8 chains
   scan shift, top    fail: 6 of 6 chains shift; chain 5's capture has 1 mismatch, at
                      ``u_mbist.u_start_sync.first_stage`` (1 captured, 0 expected),
                      not read further
   March C-           pass, 19 macro models
   scan hops          pass
   floorplan checks   pass on the placed slice (27 of 27) and top (35 of 35)
   targets            fail on 2 of 28 rows: the top's own cells, 37,724 at placement
                      and 41,198 after the tree (5,566 hold delay cells apart), against
                      35,500 and 38,400 and 5%; IR drop over both levels 2.28% at 1.25
                      times; flat clk insertion 506.3 ps mean and 403.5 ps skew at SS
   ================== ==================================================================

11. Hold between the slices and the return stages
==================================================

Flat timing at FF misses hold by 71.1 ps from slice 1's output register
into ``u_return_1.skid_beat[202]``, and by similar amounts on 633
endpoints, while the top's own sign-off run, which reads the slice's
fast view, shows none of them. The flat path reaches the slice's
``res_data[187]`` pin 216 ps after the slice's clock pin. The fast view
gives that arc as 384 to 390 ps:

.. code-block:: text

   pin("res_data[187]") ... related_pin : "clk"; timing_type : rising_edge;
     cell_rise values("384.28638,386.54489,390.52719,...")

The view holds one delay for each arc, that of the longest path from the
clock to the pin, so the top's hold analysis and its hold repair take the
slice's outputs some 170 ps later than the shortest path. The views are
written one corner a session already, so this is not the several-corner
trap. The top's hold repair needs the slices' shortest clock-to-output
delays, from flat timing or from a view that holds them; neither was
tried in this pass.

12. Release runs
================

``signoff run --release`` ran on the slice only, in the top's clone (RTL
of commit a29234e), 35 minutes on four jobs:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 2115 s
           fail synth/test=workload: fails from seed1, seed2: %Error: cfm_top_post.sv:182: Assertion failed in cfm_tb.dut.u_post: post offered to a slice whose post_ready is low
   SIGNOFF FAIL cfm_slice (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The release run starts the gate-level runs from random seeds as well. The
slice's bench runs through the top's RTL, whose reset registers let the
top run the first edge out of reset from a random state (section 9), so
the slice's release run fails with the top's. The top's release run was
not started, since its whole run already failed.

13. What was not run
====================

No clean-checkout ``make signoff`` of one commit ran: the top was built
in a second clone from commit a29234e with the slice's folder copied in,
and its sign-off run and project checks were started by hand in the
order that ``make signoff`` gives. The west pins of section 6 have no
detailed route. ``make handoff`` ran on these layouts and passed its
check (29 views). The routed-database ECO was not run.

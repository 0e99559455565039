.. ======================================================================
.. eighth_pass.rst
.. Reset assertion, the slice's early views and the top on routed views
.. ======================================================================

============
Eighth pass
============

This pass ran on the machine of the seventh, by ``make signoff`` in a
clone of commit c7fed49, stopped at the top's global route and started
again at commit f0af75e (Section 4). The slice's RTL and flow stages did
not change since commit a8c328a, so the clone took the routed slice's
folder of the seventh pass's clean checkout, and make found every slice
stage up to its GDS current by the content of its inputs. Only the
slice's views (whose script changed) and its placement abstract were
written again. The top was built from synthesis. The clone was brought
to commit d405453, which adds only a simulation cell model, before the
top's sign-off run. It is therefore not a clean-checkout pass. Setup is
at SS and hold at FF.

1. Reset assertion
==================

The seventh pass's gate-level runs stopped at 1 ns from every all-ones or
random start: the core reset's five distribution registers were plain
flops, so they stayed high until the first ``clk`` edge and the slices
ran that edge out of reset. They are now ``DFFASRHQNx1`` cells set by
``rst_n``, as the synchronizer's are (commit 2f353dd), and the ``rst_n``
reset crossing names them (commit b541296). A distribution check in the
RTL fails a run when a distributed reset is high at a ``clk`` edge while
``rst_n`` is low. On the old registers it failed ``test=reset_core``,
``test=reset_release`` and ``test=bist``, and an all-ones start at the
first edge.

.. table:: Function checks of the reset assertion (commit b541296)

   ============================== ==============================================
   Check                          Result
   ============================== ==============================================
   top bench, coverage            12 of 12 runs; 99.5% of lines, 99.1% of branches
   slice bench, coverage          pass; 99.2% and 97.8%
   top mutants                    29 of 30 (the known clock-gate survivor)
   four-state                     744 checks passed
   gatesim, top synthesized       12 of 12 runs (0 of 24 before)
   gatesim, slice                 22 of 22 runs
   ============================== ==============================================

2. The slice's views at the top
===============================

Flat timing of the seventh pass missed hold by 71.1 ps at FF on 633
endpoints, from the slices' outputs into the return stages, where the
top's own run saw none. Two causes were found.

The slice's outputs leave through read muxes, and ``write_timing_model``
keeps one arc a port, from its longest path. On the routed slice at FF:

.. code-block:: text

   res_data[187]  max  u_output.head[1]            -> port  410.1 ps
                  min  u_output.g_entry[0].data_q  -> port  212.2 ps
   res_valid      max  u_output.head[0]            -> port  413.2 ps
                  min  u_output.used[2]            -> port  252.3 ps

The views stage now measures each output's gap between its longest and
shortest path, rise and fall, before it writes the view, and writes an
early view beside it with each clocked arc moved down by the gap (flow
script ``min_view.tcl``). The top's stages after placement read it with
``read_liberty -min``. On the seventh pass's tree-stage database, the
top's hold repair at the global route then saw 1,726 endpoints at up to
-91.3 ps (none before).

The top's tree and routing read the slice's views of its tree stage, whose
mean register clock arrival was 299.4 ps at SS. The routed slice's is
250.8 ps, so the top drove the slices' clock pins 48.6 ps early. The top
now builds its tree on the routed slice's views, and the views stage
writes the mean arrival that the top's tree balances against (commit
45756f2). The top's tree waits for the slice's route in a clean pass.

3. Margins from the extracted wires
===================================

The seventh pass's top route was repaired at 20% under the slew limit and
10 ps of hold after its global route, and its sign-off read 294 slew pins
up to 458.7 ps and hold misses of -18.5 ps on hops left at +10 ps. On the
worst slew net the extraction gave 1.55 times the estimate:

.. code-block:: text

   frag_data[275]  _37437_/Y (INVx2) into u_slice_1 and u_slice_3
                   global route: 30.2 fF of wire, 291.6 ps
                   extracted:    49.3 fF of wire, 451.1 ps

The margins are now 35% and 25 ps (commit ae0353b).

4. Clock root and the register tree
===================================

The first tree stage of this pass, on the routed slice's insertion, put
four delay buffers ahead of the register tree's head and read hold
misses of -224.9 ps at FF (u_return_0.skid_beat[316]/SI) that its repair
could not close (RSZ-0064, -149.6 ps left). The clock root had moved
every load of the clock port onto its output and kept all of them ahead
of the head, and among them was the tree builder's own delay chain to
the ungated register tree (``clk_regs``). The tree delay therefore held
back the gated subtrees only. Only the four slices' branches now stay
ahead of the head (commit f0af75e), and the stage was run again:

.. code-block:: text

   clkbuf_0_clk moved to the clk pin at (238.5, 2.6) um, 5 port loads moved onto clknet_0_clk, 4 of them slice branches
   register tree behind its head buffer: latest slice clock pin at 243.9 ps against 172.8
   register tree behind 3 delay buffers: latest slice clock pin at 242.7 ps against 249.9

Hold at the tree stage then read -109.1 ps before its repair and
-70.3 ps after it, again with RSZ-0064. The misses left are into the
ungated registers of the east column (u_out, u_regs), whose leaves the
tree builder serves over long wires: of 9,249 register clock pins at
SS, 472 arrive more than 58.8 ps after the mean of 539.6 ps, up to
748.8 ps (u_regs.send_wdata, x 481 um), against none over that bound
and a latest of 648.7 ps on the seventh pass's tree. The east registers
sit at the end of the ``clk_regs`` tree, whose average sink wire grew
from 247.6 to 364.1 um. Input hold from out_ready into
u_out.beat_ready (-81.0 ps at FF) cannot be repaired with its 153.6 ps
of setup. A trial with -distance_between_buffers 80 left the stage at
-64.2 ps, and was not kept. The tree stays as built in this pass.

5. Global and detailed route
============================

The global route of the tree above needed no overflow pass (36 s). Its
repairs resized 795 cells for 1,995 slew misses at the 35% margin, and
hold repair took the stage from -66.8 to -19.1 ps at FF, again stopped by
RSZ-0064 on the east registers. The stage's reports read setup met at SS,
hold -19.4 ps, and 6 pins over the slew limit on its estimates. The
final netlist holds 11,532 hold delay cells (5,566 in the seventh pass).

The detailed route took 1 h 23 min at twelve threads (peak 37.0 GB) and
ended with 4 violations after its 10 passes (6 in the seventh pass), all
on one net:

.. code-block:: text

   Short  net15484 and VDD               M7  (242.112, 87.552) - (242.120, 213.099)
   Short  net15484 and VSS, obstruction  M6  (242.101, 213.056) - (242.283, 213.088)
   Short  net15484 and obstruction       M6  (242.101, 87.488) - (242.283, 87.520)

The net runs 126 um on M7 over slice 1's west edge on a power strap's
track; LVS reports the same short. It was not rerouted.

6. Sign-off
===========

The slice's ``signoff run`` on the checkout of commit f0af75e gave
SIGNOFF PASS (28 checks; setup +10.8 ps, hold +2.6 ps), with the top's
new RTL in its bench. The top's run compares with the seventh pass as
follows.

.. table:: Top sign-off, seventh and eighth passes

   ===================== ================================ ================================
   Check                 Seventh pass (commit a29234e)    Eighth pass (commit f0af75e)
   ===================== ================================ ================================
   setup                 -43.2 ps, 10 endpoints           -5.4 ps, 1 endpoint
   hold                  -18.5 ps SS, -13.7 ps FF         met
   slew                  294 pins, up to 458.7 ps         26 pins, up to 378.4 ps
   clock slew            5 pins, up to 104.5 ps (TT)      9 pins, up to 164.4 ps (TT)
   port skew             1 register, 63.4 ps              161 registers, up to 77.1 ps
   gatesim               0 of 24 runs                     pass
   routing               8 shorts                         8 shorts, one net
   LVS                   pass                             1 short (VDD, VSS, net15484)
   crossings             20 of 20                         20 of 20
   ===================== ================================ ================================

The one setup miss runs from u_mbist.u_controller.bist_rbit to
u_ingress.u_context.bist_fail. The hold check times the slices by their
timing views, so flat timing (Section 7) is the check of the hold that
the early views were written for.

Scan shift and capture passed on all 6 top chains (75,679 cells, 74,606
with a known captured value) and on all 8 slice chains, and March C-
through the TAP passed on all 19 macros, on the final netlists. The top's
capture passes since the simulation model of the asynchronously set
flops follows a set or reset held low from time zero (commit 8d3fe6c):
the old model kept the TAP's start bit at its random start state, while
Liberty and the capture model clear it.

7. Flat timing
==============

Flat timing over both final netlists (``make flat-timing``) compares
with the seventh pass as follows.

.. table:: Flat timing, worst slack over the modes

   ================ ============================== ==============================
   Corner           Seventh pass                   Eighth pass
   ================ ============================== ==============================
   SS setup         -155.1 ps, 16 endpoints        -177.8 ps, 15 endpoints
   SS hold          -33.2 ps, 124 endpoints        +16.3 ps
   FF hold          -71.1 ps, 633 endpoints        +2.3 ps
   scan_shift FF    -4.0 ps hold                   +2.3 ps hold
   ================ ============================== ==============================

The hold class on the slices' outputs is closed by the early views and
the routed slice's insertion. The setup misses are the seventh pass's
class: u_command.cfg_key into slice 2's command register, where a BUFx3
drives 88 fF and the net reaches the slice's port hold cell with
1,466 ps of slew:

.. code-block:: text

   place15388/Y (BUFx3_ASAP7_75t_L)            88.0 fF  120.8   62.7   828.4 v
   u_slice_2/hold6994/A (HB4xp67_ASAP7_75t_L)         1465.7  489.2  1317.6 v
   u_slice_2/hold6994/Y (HB4xp67_ASAP7_75t_L)           98.9  369.9  1687.5 v
   slack (VIOLATED)                                                -177.8

Where the slice's port wire runs from its pin to that hold cell has not
been read.

The targets script passed its 28 rows: the top's own cells are 35,384
at placement and 40,160 after the tree against 35,500 and 38,400 with 5%
(37,724 and 41,198 in the seventh pass), with 11,532 hold delay cells
apart, and it reads 470.0 ps of ``clk`` skew at SS over the top's 9,146
sinks. Both placed floorplan checks passed (35 of 35 at the top).

8. Not done
============

The top's tree is not yet designed from the floorplan, net15484 was not
rerouted, and no release run was made. ``make handoff``, run in the
pass's clone at commit acdf82c, passed its check with 35 views, the six
early views among them. The east column's late leaves (Section 4) are the next cause to
take up.

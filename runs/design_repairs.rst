.. ======================================================================
.. design_repairs.rst
.. Faults of release 1.0 and the checks of their repair
.. ======================================================================

===================================
Design repairs after release 1.0
===================================

Nine faults were found on the RTL and scripts of release 1.0 (commit
57ad3e3, unchanged in function at e370911). Five are faults of the RTL,
one of the hand-off flow, and three are checks that judged less than the
requirements ask. Each fault was reproduced on the release, mended at its
cause, and given a test or a check that fails on the release and passes
after the mend. The design review rows V1 to V5 and W1 to W8 give the
cases and the review of the mend. The new layout of the mended design is
recorded in the tenth pass record.

1. RTL faults
=============

The tests below are runs of the top's self-checking bench (``tb/cfm_tb.sv``)
except the split core reset, which forces one unit's reset an edge early
through bind modules and so runs from its own script. The release column
was run on the RTL of commit e370911 with the new bench, and the mended
column in the sign-off bench run on the merged RTL (bench 17 of 17 runs
passed, each run a list of tests).

.. table:: Faults of the RTL and their tests

   ==== ============================= ================================================= ===========================
   Case Test                          Release 1.0 RTL                                   Mended RTL
   ==== ============================= ================================================= ===========================
   1    ``cancel_held``, parts 1 to 4 ``CMD_MISS_COUNT reads 00000002, expected          pass, no miss, no eviction
                                      00000000``; the path left 2 posts untaken
   2    ``waiting_post``              ``STATUS reads 00000000 while W waits, expected    pass, C completes in
                                      00000004``; C released 0 of its 2 sends within     another slice and in
                                      3000 cycles                                        another set of slice s
   3    ``cancel_slot``               2 of 12 new keys decided before the cancel, then   pass, the first key after
                                      a NO_SLOT spill where a parked step was expected,  the cancel parks
                                      and ``EVICT_COUNT reads 00000001, expected
                                      00000000``
   4    ``ahb_after_reset``           ``CMD_KEY_LO reads 11b8ce95 after a write,         pass, hresetn held 4 to 9
                                      expected 6bf3e5a1``; a read returned 00000000      cycles
   5    ``make split-reset``          send entry 000 reads 0000000000000000 and entry    ``SPLIT RESET PASS``
                                      001 the rewritten entry's value, ``SPLIT RESET
                                      FAIL``
   ==== ============================= ================================================= ===========================

Case 1, run with the input as first found (one waiting post W), no longer
holds K's post in the top: with the waiting register, K reaches its slice
at once, evicts a parked step, takes its two fragments and completes, so
the later cancel and release each count a miss, as the reference model
predicts. Parts 1 to 4 hold K in the top's path behind a second waiting
post, in the waiting register and in the post register, which is where the
fault lay.

On the release RTL the context table's fault needs the reset split inside
the register block, so the split-reset check also resets the block's index
registers, its data registers, or the rest of the block one edge before
the other units, for both tables and at each of the 11 phases of a write.
The repaired RTL passes every sweep. On the release RTL the context table
now fails as well, 5 cycles into the write of entry 055:

.. code-block:: text

   context entry 000 reads a16f9133621fcc55 after a core reset reached the index
   registers of cfm_top_regs one edge early, 5 cycles into a write of entry 055;
   expected 586d71195899ea12
   context entry 055 reads 0000000000000000 after a core reset reached the data
   registers of cfm_top_regs one edge early, 5 cycles into a write of entry 055;
   expected d75af32da231338a

In the repaired RTL the register block asserts its reset through its own
synchronizer, so its registers cannot take the reset on different edges.
The forced skew there is stronger than the RTL allows and shows that the
context table's write depends only on the flops that it captured at its
start.

``ahb_after_reset`` now has four more rounds, in which ``hresetn`` falls in
the CMD write's address phase or in the first cycle of its data phase,
before the slave raises its request to the core. The bench requires the
cancel to be dropped in these rounds and carried out in the six rounds in
which the write waits in the core, and the repaired RTL passes all ten.
The release RTL drops the cancel in the four new rounds as it should, and
still fails the six old ones on the value of CMD_KEY_LO. Two faulty copies
of the repaired RTL, built outside the repository, show that each outcome
is checked. The following table gives the copies and their misses.

.. table:: Faulty copies for the bus reset rounds

   ================================================ =====================================================
   Fault                                            Miss
   ================================================ =====================================================
   the core issues no command for a request that    each of the six held rounds, the CMD write
   was abandoned while it executed                  ``was dropped, but it had reached the core``
   the AHB-Lite slave takes the assertion of        each of the four new rounds, the CMD write
   ``hresetn`` four ``hclk`` edges late             ``was carried out, but its request was never raised``
   ================================================ =====================================================

Three weaknesses of these tests were then closed. Part 2 of
``cancel_slot`` (a post after the cancel takes the freed slot) caught the
release only at a gap of 0 cycles, because it sent the post after the CMD
write had completed. It now times the post from the ``hclk`` edge that ends
the write's address phase, so that gaps 0 to 8 place the post's decision on
each of the nine ``clk`` edges after the latest edge of the cancel's
decision. On the mended RTL a copy with a print at the decision measured the
post 1 to 9 cycles behind the cancel. The rounds of ``ahb_after_reset`` with
the reset in the first data cycle met a slave that still waited for the
acknowledge of the previous access, so a slave that took the assertion one
edge late passed them. Four more rounds start the CMD write with the slave
idle, so that its request rises on the first edge of the data phase, and
assert ``hresetn`` after data phase edge 0, 1, 2 or 3. The cancel must be
dropped at edge 0 and carried out at edge 3, and either outcome holds at
edges 1 and 2, between the rise of the request and its capture in the core.
The mended RTL drops it at edge 0 and carries it out at the other three.
Every test of a run now also ends with a check that the model expects no
beat or descriptor and holds no step, waiting post or held retire, that
the ports are at rest, and that STATUS reads 0 and every counter matches.
The first run of that check failed ``test=cancel`` with ``test cancel left
120 steps in the model, first 000421b216f1 cancelled in slice 3``, the
entries that its slot cycles cancel, which the test now releases. Copies
of the RTL built outside the repository show that each check fails, as the
following table gives.

.. list-table:: Faulty copies for the later test checks
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Miss
   * - release 1.0 RTL (e370911), ``test=cancel_slot`` run with
       ``+slot_gap=N`` for each N from 0 to 8
     - the post of the first round evicts a parked step (``unexpected
       SPILL_LINE ... cause=0``), and ``EVICT_COUNT after posts N cycles
       behind cancels reads 00000001, expected 00000000``
   * - the AHB-Lite slave takes the assertion of ``hresetn`` one ``hclk``
       edge late
     - the round at data phase edge 0, where the CMD write ``was carried
       out, but its request was never raised``; the ten older rounds pass
   * - STATUS bit 2 set by a waiting post and cleared only when the post
       port takes a post
     - ``STATUS reads 00000004 at the end of test exhaust``, after two
       misses of the older STATUS checks in the same test

In the full run the release misses at gap 0 first, and its eviction leaves
the slice with a slot that the model does not hold, so the later gaps of
that run judge less. The split-reset check still skews one group at a
time, by one edge, and its sweep with the index registers early passes on
the release RTL for the send table.

The two protocol models were brought to the mended rules first. Run
without the waiting register, the message model deadlocks on the case of
row V2, and the pipeline model without the command's wait for the slot
sequencer finds a step that completes after its slot was freed (the case of
row W1), saved as the counterexample ``murphi_cancel_behind_last_operand``.

2. Flow and check faults
========================

The top's abstract replaced every obstruction with the die box, so the
hand-off LEF blocked M1 to M7 over the northeast keep-out. The abstract now
cuts the keep-out, found as the hard placement blockage of the database,
out of each layer's obstruction, and the hand-off check fails any M1 to M7
shape inside the 73.44 um square. On abstracts written from the top's
placement database the check gave ``cfm_top.lef: 1 M1 shapes reach into the
keep-out (439.344 292.680 512.784 366.120)`` and HANDOFF FAIL with the old
code, and HANDOFF PASS with the new one. The slice's abstract is unchanged
byte for byte.

IR drop was judged with every M9 strap as a supply pin and at the average
power of the whole workload run. Sign-off now feeds each rail at points
under its bumps (10 x 7 array at 50 um, a VDD and VSS checkerboard) and
takes power over the workload's sustained FP32 window at both levels. An
estimate with OpenROAD's analysis on the top's placement database, at
185 mW, gave the following drops. It is a placement-stage estimate, not a
sign-off figure.

.. table:: Top IR drop at placement, estimate

   ================================= ======= ======= =====================
   Feed                              VDD     VSS     Top's own cells
   ================================= ======= ======= =====================
   Every M9 strap (release)          1.88%   1.88%   1.38%
   Bumps                             3.52%   3.51%   2.30%
   ================================= ======= ======= =====================

The top's share is 1.9%, so the target is expected to be missed with the
present grid. The worst nodes are the slices' supply points, where the
analysis puts each slice's whole current on one node.

``make signoff`` ended with a ``grep`` of the verdict lines and prefixed
every step with ``-``, so it exited 0 on SIGNOFF OPEN or FAIL. Each step now
records its log and status in ``build/results`` and a last step passes only
on SIGNOFF PASS at both levels and status 0 from every project check. On
made-up results it exited 0 with everything passing and 2 with a level at
SIGNOFF OPEN, with a missing status, or with a failing targets script.

Scan capture timed ``clk`` and ``hclk`` as separate clocks with hold false
paths between them, so the handshake crossings between the two trees had
no hold check. Capture now times them in phase, for hold on the same edge
and for setup within the 2.0 ns pulse spacing, and the flow times the same
hold paths so that its repair sees the trees' skew. With ideal clocks on
the top's placement database, capture hold between the two clocks has 41
endpoints into ``clk`` (worst +41.6 ps at FF) and 35 into ``hclk`` (worst
+41.2 ps). The margin after the trees are built is judged by sign-off on
the layout.

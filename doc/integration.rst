.. ======================================================================
.. integration.rst
.. Integration notes for chip assembly
.. ======================================================================

==============================
Dangjin-CFM Integration Notes
==============================

``cfm_top`` is a hard block of 512.784 x 366.12 um in ASAP7, with four
instances of the hardened slice inside it and 950 signal pins. The chip
carries two instances of the block, one per 200G port. The northeast square of
73.44 um, a fifth of the die height rounded up to the 0.54 um row grid, is
kept free of the block's
cells and of its routing on M1 to M7 for the chip's process monitor and fuse
bank. Only the block's M8 and M9 supply mesh passes over it, and the top's
abstract obstructs M1 to M7 and the implant layers everywhere but there. The ports,
formats, registers and ordering rules are specified in the Dangjin-CFM
Interface, and the outline in the Dangjin-CFM Specification, Section 7.

1. Ports and budgets
====================

Each budget is the part of the period that the logic outside the block takes,
given as an input or output delay on the port's clock. The ports are timed
with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load. The following table
summarizes the interfaces.

.. table:: Port budgets

   =============== ====== ==== ======== =========== =========== ===========================
   Interface       Side   Pins Clock    Input       Output      Modes
   =============== ====== ==== ======== =========== =========== ===========================
   Ingress         west   322  ``clk``  470 ps      470 ps      all but ``scan_shift``
   Posted steps    west   130  ``clk``  470 ps      470 ps      all but ``scan_shift``
   Data out        east   322  ``clk``  640 ps      640 ps      all but ``scan_shift``
   Send release    east   67   ``clk``  640 ps      640 ps      all but ``scan_shift``
   AHB-Lite        south  88   ``hclk`` 900 ps      900 ps      all but ``scan_shift``
   TAP             south  5    ``tck``  8.0 ns      8.0 ns      ``mbist``, ``tap``
   Scan            south  14   ``clk``  4.0 ns      4.0 ns      ``scan_shift``
   Core            south  2
   =============== ====== ==== ======== =========== =========== ===========================

The ingress and posted-step ports face the adjacent receive pipeline, and the
data and release links face the transmit scheduler across the die. The AHB-Lite
pins count ``hclk`` and ``hresetn``. Pins are on M4 on the west and east
edges and on M5 on the south edge, and the north edge has none. The west
and east pins stand along the south band's height, the east ones below the
keep-out.

1.1 Release link
----------------

The release link runs on credits that the transmit scheduler grants. The
scheduler must keep the following rules, and the Dangjin-CFM Interface,
Section 4.4, gives the port's side.

* Each cycle with ``rel_credit`` high grants one credit, and each cycle with
  ``rel_valid`` high uses one for one descriptor.
* No more than 16 credits are granted and unused at any time.
* While ``rel_active`` is low, which it is during every core reset, the
  scheduler counts every credit that it has granted as cancelled and grants
  none.
* When ``rel_active`` rises, the block holds no credit, and the scheduler
  grants one for each of its free entries.

2. Clocks and resets
====================

``clk`` (850 MHz), ``hclk`` (500 MHz) and ``tck`` (50 MHz at most) are
asynchronous to each other, and the block needs no phase relation among them
in functional use. Each domain has its own active-low reset. The following
rules apply at the chip.

* Each reset is held for at least 4 cycles of its own clock, with the clock
  running. ``rst_n`` is also held for at least 4 cycles of ``hclk``.
* ``rst_n`` and ``hresetn`` can be asserted and released in any order, and
  each can be applied alone at any time. The effect of each is given in the
  Dangjin-CFM Interface, Section 1.1.
* ``trst_n`` is held low in functional use, which is the ``func`` mode. TMS
  is held high while ``trst_n`` rises.
* ``scan_mode`` and ``scan_en`` are held low in functional use.
* No AHB-Lite transfer is made to the block in the first two ``hclk``
  cycles after ``hresetn`` rises, and no read of STATUS in the third
  (Section 2.1).

2.1 AHB-Lite after hresetn
--------------------------

``hresetn`` reaches the AHB-Lite slave through a two-flop synchronizer, so
the slave leaves reset on the second rising edge of ``hclk`` after
``hresetn`` rises and ignores an address phase that ends on either of those
two edges. ``ahb_hreadyout`` is low over the same two cycles. Where the
interconnect gives the block its own ``ahb_hreadyout`` as HREADY in that
time, every address phase is held until the third edge, and the whole bus
waits. Where HREADY comes from another slave, such as the default slave, an
address phase to the block can end on the first or second edge. That
transfer completes OKAY without reaching a register, so a write is lost and
a read returns stale data (Dangjin-CFM Interface, Section 1.1). The STATUS
bits follow the core only from the fourth edge, so a read of STATUS whose
address phase ends on the third edge returns 0.

The rule of Section 2 keeps every transfer out of these cycles with either
kind of interconnect. It assumes that ``hresetn`` rises shortly after a
rising edge of ``hclk``, as AHB-Lite requires. Where it can rise close to an
edge, the synchronizer can take one edge more, and each count of the rule
grows by one cycle.

3. Power-up and firmware sequence
=================================

The context and dependent-send tables are SRAM and no reset clears them, so
firmware writes them after power-up and after every BIST run. The sequence is
as follows.

#. Start the clocks with ``rst_n``, ``hresetn`` and ``trst_n`` low and
   ``scan_mode`` and ``scan_en`` low.
#. Release ``hresetn`` and ``rst_n``. STATUS bit 0 reads 0 once the core has
   left reset.
#. Where BIST is wanted, run it through the TAP as given in the Dangjin-CFM TAP
   Instructions, Section 3. This ends with a core reset.
#. Write every one of the 256 context entries through CTX_INDEX, CTX_DATA_LO,
   CTX_DATA_HI and CTX_CMD = 1. Bit 0 of an entry enables its communicator,
   and an entry left disabled spills its fragments.
#. Write the dependent-send entries that the steps will list, through
   SEND_INDEX, SEND_DATA_LO, SEND_DATA_HI and SEND_CMD = 1.
#. Let the transmit scheduler grant its credits once ``rel_active`` is high.
#. Post steps on ``post_step``. Their fragments can arrive before or after the
   post, and every operand of a step carries the source identifier that the
   schedule assigned to it, the same as in the post.
#. When a fragment spills, firmware sums its key in software. It writes the key
   to CMD_KEY_LO and CMD_KEY_HI and writes CMD = 0 to cancel the step. Once no
   more fragments of the key can arrive, it writes CMD = 1 to release the
   entry. A CMD write waits while an earlier command is still held, and STATUS
   bit 1 shows a command pending. The cancel may follow the post as soon as
   the post port has taken it, since a command finds the key's post wherever
   the block holds it.
#. While STATUS bit 2 reads 1, a post waits in a slice for a way or a slot of
   its set, and later posts pass it. A second post that must wait in the same
   slice stops the post path, so firmware keeps at most two posted or
   cancelled steps in each set, or ends the wait by completing a step of the
   set, or by cancelling one and releasing it.

A context entry is changed only while its communicator carries no traffic,
and a dependent-send entry only while no posted step lists it. The counters
(SPILL_COUNT to DONE_COUNT) are cleared by each core reset.

4. Scan and TAP use
===================

4.1 Scan test protocol
----------------------

The block has full scan on ``SDFHx1`` cells, with six chains at the top and
eight in each slice. A top chain runs through top flops and then through
five or six slice chains. Lockup latches (``DLLx1`` or ``DLLx3``, transparent
while their clock is low) stand where a chain passes from ``clk`` flops to
``hclk`` flops, ahead of each slice chain that top flops feed, and ahead of
each slice's ``scan_out``. The 57 top flops that no chain holds are the reset
synchronizers, the core reset's five distribution flops, the TAP registers
and the TAP's done synchronizer.

Test mode is entered with the clocks stopped low, by raising ``scan_mode``
with ``trst_n`` low and ``rst_n`` and ``hresetn`` high. No reset or
initialization sequence is needed, because the first load sets every scan
cell. Shift and capture use one tester clock, applied to ``clk`` and
``hclk`` in phase. Capture pulses must be at least 2.0 ns apart. Sign-off
times capture with ``clk`` at 1.176 ns and ``hclk`` at 2.0 ns, in phase,
and times the paths between them for hold on the same edge and within
2.0 ns for setup. The following table gives the state of every input
during the test.

.. table:: Scan test pin states

   ===================== =============================== ===============================
   Pin                   Shift                           Capture
   ===================== =============================== ===============================
   ``scan_mode``         1                               1
   ``scan_en``           1                               0
   ``clk``, ``hclk``     tester clock, 10 ns, in phase   pulses, at least 2.0 ns apart
   ``tck``               0                               0
   ``trst_n``            0                               0
   ``rst_n``             1                               1
   ``hresetn``           1                               1
   ``scan_in[5:0]``      applied while the clocks are    held
                         low
   ``scan_out[5:0]``     read while the clocks are low,  read in the next shift
                         before each rising edge
   other inputs          held at any value               the pattern's values
   ===================== =============================== ===============================

``scan_mode`` high holds the TAP in Test-Logic-Reset and passes ``rst_n``
and ``hresetn`` around their synchronizers straight to the registers of
their domains. ``scan_mode`` and ``scan_en`` change only while the clocks
are low, and have no budget of their own. A bit applied at ``scan_in`` is
taken by the first cell at the next rising edge and reaches ``scan_out``
after as many edges as the chain has cells. Each scan cell has only an
inverted output, so a bit is inverted once per cell.

The SRAM outputs hold no value that a pattern sets, and the cells that they
feed capture an unknown value. The clock gates pass the clock in capture
only where their functional enable is high. The final-netlist scan
simulation (``make scan-sim-cfm_top``) follows this protocol with one
capture pulse.

4.2 Chain definitions
---------------------

The chain definition file of each level is traced from its final netlist
by ``scripts/scan_chains.py``, which fails unless every chain agrees with
the order that the flow stitched. Each chain starts with one line and ends
with ``end``, and the lines between list its cells from ``scan_in`` on. The
top's file names each slice cell by its slice instance (``u_slice_0/...``).
The following table gives the lines.

.. table:: Chain definition lines

   =============================================================== ===============================================
   Line                                                            Meaning
   =============================================================== ===============================================
   ``chain N scan_in P scan_out Q length L lockups K inversion I`` chain N from port P to port Q, with L scan
                                                                   cells and K lockup latches. I is 1 where the
                                                                   bit at Q is the complement of the bit applied
                                                                   at P.
   ``POSITION INSTANCE CELL CLOCK EDGE INVERSION``                 scan cell at that position from ``scan_in``
                                                                   (0 first), its clock port and active edge.
                                                                   INVERSION is 1 where the cell holds the
                                                                   complement of the bit applied at ``scan_in``.
   ``lockup INSTANCE CELL CLOCK PHASE``                            lockup latch between the cells around it,
                                                                   transparent in that phase of its clock
   ``segment BLOCK PIN``                                           a slice chain entered at that slice pin
   =============================================================== ===============================================

After a load, the cell at position p of a chain of L cells holds the bit
taken at ``scan_in`` p edges before the last shift edge, inverted where its
INVERSION is 1. In an unload, its value is at ``scan_out`` in sample
L - 1 - p (the first sample, 0, is read before the first shift edge),
inverted where I and INVERSION differ.

4.3 TAP
-------

The TAP gives only BYPASS, IDCODE and the two BIST registers, and has no
boundary-scan register. It is meant to sit behind the chip's own test
access, which drives ``tck``, ``tms``, ``tdi`` and ``trst_n`` and reads
``tdo`` on the south edge. ``tdo`` has no output enable and is driven low
outside Shift-IR and Shift-DR, so the chip's test access selects it only
while it addresses the block. The instructions are given in the Dangjin-CFM
TAP Instructions. The manufacturer field of the identification code is a
parameter of ``cfm_top`` that chip integration sets, and the hard block
carries the default until it is built again with the chip's code.

Memory BIST runs through this TAP as the Dangjin-CFM TAP Instructions,
Section 3, give. A run closes the ingress and post ports until the next core
reset and overwrites the context and dependent-send tables, so it belongs in
the power-up sequence of Section 3 or in a test of its own.

5. Power
========

The static IR limit of 3% at 1.25 times the power of sustained FP32
reduction is 2.4% at that power, which sign-off takes over the workload's
sustained window. The block takes all of it, 0.5% in the slice and 1.9%
in the top, so the chip's bump connection is taken to add no drop. The
block expects bumps at a 50 um pitch on an array centred on its area
(10 x 7 sites, VDD at the southwest corner), VDD and VSS alternating in a
checkerboard, each feeding its rail's M9 straps under a 16 um pad. The
19 macros are planned at 77 mW, from the requirements' 3 mW for each
256x64 and 5 mW for each 256x128 macro.

6. Hand-off views
=================

``make handoff`` builds both levels from the RTL where their results are
missing or out of date, and collects the views that chip integration
receives in ``build/handoff``. It fails when any view is missing or does
not hold what its kind must, or when a shape of ``cfm_top.lef`` on M1 to M7
reaches into the keep-out, and writes ``MANIFEST`` with the SHA-256 of
every file. Release 1.0 is commit 57ad3e3, and its views were built and
checked from the build folder of its clean-checkout sign-off pass (35
views, HANDOFF PASS). The following table lists the files.

.. table:: Hand-off files

   ===================================== ==================================================
   File                                  Content
   ===================================== ==================================================
   ``cfm_top.gds``                       top layout with the four slice instances and the
                                         slice's own layout merged in
   ``cfm_top.lef``, ``cfm_slice.lef``    abstracts with pins, obstructions and power
   ``cfm_top.v``, ``cfm_slice.v``        final netlists with scan, lockup latches and BIST
   ``cfm_top_SS.lib`` to ``_FF.lib``     top timing models at SS, TT and FF
   ``cfm_slice_SS.lib`` to ``_FF.lib``   slice timing models at SS, TT and FF
   ``cfm_top_SS_early.lib`` to           early timing models of both levels at SS, TT
   ``cfm_slice_FF_early.lib``            and FF
   ``cfm_top_SS.spef`` to ``_FF.spef``   top parasitics for SS, TT and FF
   ``cfm_slice_SS.spef`` to ``_FF.spef`` slice parasitics for SS, TT and FF
   ``sdc/cfm_top_MODE.sdc``              top constraints of ``func``, ``scan_shift``,
                                         ``scan_capture``, ``mbist`` and ``tap``
   ``sdc/cfm_slice_MODE.sdc``            slice constraints of the first four modes
   ``cfm_top_chains.txt``                the six top chains, Section 4.2
   ``cfm_slice_chains.txt``              the eight slice chains, Section 4.2
   ``cfm_top_tap.txt``                   TAP instructions, register lengths and fields
   ===================================== ==================================================

Each timing model is written from the final database and its parasitics in
a session of its own corner, without the clock port's driver. A timing
model keeps one clock-to-output arc for each output, from its longest
path, and many outputs leave through read muxes whose shortest path is
much shorter (195 against 384 ps at FF on the slice's ``res_data``). Each
early model moves these arcs down to the shortest path, and hold at the
level above must be judged with it, read by ``read_liberty -min`` beside
the timing model. Every input pin of both models carries the kit cells'
slew limit of 320 ps as its ``max_transition``, which the level above must
repair its wires to. The kit's
extraction rules hold one set of RC values, so the three SPEF files of a
level are the same extraction of its final database, as sign-off's
parasitics of each corner are. Each SDC file is self-contained. It is
written by the timer from the mode's constraint files, read on the final
database with its parasitics, so the port budgets name the reference
register that the routed clock tree gives, and it states its units (ps and
fF). The written reason of each exception stands beside it in the mode's
constraint files under ``constraints/``.

The TAP file and the TAP tables of the Dangjin-CFM TAP Instructions are
written from one table file by ``scripts/tap_table.py``. The README gives
the sign-off status of each level.

7. SRAM model
=============

The kit's SRAM macros come as abstracts and one timing and power model
each, characterized at the typical corner, so every figure that depends on the macros' timing or power is
an estimate. This applies to the following.

* Setup and hold of every path that starts or ends at a macro pin, at every
  corner, since the same typical table stands for SS and FF. The match
  read, way compare and hit select of the decision stage, and the hold
  checks at the SRAM data pins, are among them.
* The macro arcs of the hand-off timing models.
* The macros' share of the sign-off power, and the IR drop computed at that
  power.
* DRC and LVS inside the macros, whose cells in the GDS are empty.

The BIST and scan simulations of the final netlists use the project's own
SRAM models, which write whole words, because the kit's models merge each
write into the old word.

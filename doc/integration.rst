.. ======================================================================
.. integration.rst
.. Integration notes for chip assembly
.. ======================================================================

==============================
Dangjin-CFM Integration Notes
==============================

``cfm_top`` is a hard block of 435.02 x 310.50 um in ASAP7, with four
instances of the hardened slice inside it and 950 signal pins. The chip
carries two instances of the block, one per 200G port. The northeast square of
62.10 um is kept free of the block's cells and of its routing on M1 to M7 for
the chip's process monitor and fuse bank. The ports, formats, registers and
ordering rules are specified in the Dangjin-CFM Interface, and the outline in
the Dangjin-CFM Specification, Section 7.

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
pins count ``hclk`` and ``hresetn``. The release link carries at most 16
credits, and the scheduler must follow ``rel_active`` as given in the
Dangjin-CFM Interface, Section 4.4.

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
* During a core reset ``rel_active`` is low. The scheduler counts its granted
  credits as cancelled and grants them again when ``rel_active`` rises.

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
   bit 1 shows a command pending.

A context entry is changed only while its communicator carries no traffic,
and a dependent-send entry only while no posted step lists it. The counters
(SPILL_COUNT to DONE_COUNT) are cleared by each core reset.

4. Scan and TAP use
===================

``scan_mode`` high puts the reset synchronizers in bypass, so ``rst_n`` and
``hresetn`` reach the registers directly, and holds the TAP in reset. With
``scan_en`` high the six chains shift from ``scan_in`` to ``scan_out`` on one
tester clock of 10 ns, applied to ``clk`` and ``hclk`` in phase. Capture runs
with ``scan_en`` low at the functional periods. The chain definition file of
each build gives the length and order of every chain. ``scan_mode`` and
``scan_en`` are static within each mode and have no budget of their own.

The TAP gives only BYPASS, IDCODE and the two BIST registers, and has no
boundary-scan register. It is meant to sit behind the chip's own test
access, which drives ``tck``, ``tms``, ``tdi`` and ``trst_n`` and reads
``tdo`` on the south edge.

5. Power
========

The static IR limit of 3% at 1.25 times the workload's power is 2.4% at the
workload's own power. The block takes all of it, 0.5% in the slice and 1.9%
in the top, so the chip's bump connection is taken to add no drop. The
block expects bumps at a 50 um pitch over its whole area, VDD and VSS
alternating in a checkerboard, each feeding the M9 straps under its pad. The
19 macros take 77 mW.

6. Hand-off views
=================

``make handoff`` collects the following views from the final databases of
both levels in ``build/handoff``. Timing views are written in one session
per corner. The SRAM timing models have one typical table, so every macro
arc in them is an estimate.

.. table:: Hand-off views

   ================== =========== ===============================================
   View               Level       Content
   ================== =========== ===============================================
   GDS                top         full layout with the four slice instances
   LEF                top, slice  abstracts with pins, obstructions and power
   Liberty            top, slice  timing models at the slow, typical and fast corners
   Netlist            top, slice  final netlists with scan and BIST
   SPEF               top, slice  extracted parasitics (the kit has one set of RC rules)
   SDC                top, slice  constraints of each mode
   Chain definitions  top, slice  length and order of every scan chain
   TAP instructions   top         the Dangjin-CFM TAP Instructions
   ================== =========== ===============================================

The README gives the sign-off status of each level.

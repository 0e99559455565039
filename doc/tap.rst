.. ======================================================================
.. tap.rst
.. TAP instruction table for test hand-off
.. ======================================================================

==============================
Dangjin-CFM TAP Instructions
==============================

The TAP of ``cfm_top`` follows IEEE 1149.1 and gives access to the memory
BIST of all 19 macros. It runs on ``tck`` (50 MHz at most) and is cleared
directly by ``trst_n``, with no release synchronizer, so it is in
Test-Logic-Reset at power-up without TCK. TMS must be held high while
``trst_n`` rises, and the controller follows TMS from the first rising edge of
TCK after that. ``scan_mode`` high holds the TAP in reset. ``tdo`` changes on
the falling edge of TCK. The TAP has no boundary-scan register, so it serves
as an embedded TAP behind the chip's own test access.

1. Instruction register
=======================

The instruction register is 4 bits long. Capture-IR loads 4'b0001, and
Test-Logic-Reset selects IDCODE. Registers shift least significant bit first.
The following table gives the instructions.

.. begin of a table written by scripts/tap_table.py from doc/tap_table.toml: instructions

.. table:: Instructions

   ============ ==== ========= ================================
   Instruction  Code DR length Data register
   ============ ==== ========= ================================
   IDCODE       0001 32        identification code, Section 2.1
   MBIST_CTRL   1000 1         start bit, Section 2.2
   MBIST_STATUS 1001 21        BIST status, Section 2.3
   BYPASS       1111 1         bypass, captures 0
   ============ ==== ========= ================================

.. end of the written table

Every other code selects the bypass register.

2. Data registers
=================

2.1 IDCODE
----------

The following table gives the fields of the identification code.

.. begin of a table written by scripts/tap_table.py from doc/tap_table.toml: idcode

.. table:: IDCODE fields

   ===== ============ ====== =======================================================
   Bits  Field        Value  Note
   ===== ============ ====== =======================================================
   31:28 version      0x1
   27:12 part number  0x0C3F
   11:1  manufacturer 0x059  default of the parameter IDCODE_MANUFACTURER of cfm_top
   0     fixed        0x1
   ===== ============ ====== =======================================================

.. end of the written table

The manufacturer field is the chip's JEDEC manufacturer code, which chip
integration sets with the parameter ``IDCODE_MANUFACTURER`` of ``cfm_top``.
The top passes it to the TAP. With the default the IDCODE is 0x10C3_F0B3,
the value that the testbench reads. The hard block is built with the
default, so another code needs the block built again with the parameter
set.

2.2 MBIST_CTRL
--------------

The register is one bit long. Bit 0 is the start bit, a level in the
``tck`` domain that Update-DR writes, Capture-DR reads back and
Test-Logic-Reset clears. A rising edge of the bit, seen in the ``clk`` domain, starts
March C- on all 19 macros at once. From the start, ``in_ready`` and
``post_ready`` stay low until the next core reset. A bit that is still high
when a core reset ends starts nothing, so a new run needs the bit written to 0
and then to 1.

2.3 MBIST_STATUS
----------------

The status is 21 bits long and is captured from the ``clk`` domain at
Capture-DR. It reads zero until a run has ended and holds until the next
start or core reset. What a capture during a core reset reads is given in
the Dangjin-CFM Interface, Section 6.3. The following table gives its bits.

.. begin of a table written by scripts/tap_table.py from doc/tap_table.toml: status

.. table:: MBIST_STATUS bits

   ==== ============================================= =======================================================
   Bits Meaning                                       Macro instance
   ==== ============================================= =======================================================
   0    done, set at the end of the run
   1    fail, set when any read of any macro differed
   2    slice 0 match table way 0                     ``u_slice_0/g_way[0].u_collar.g_narrow.u_sram.u_macro``
   3    slice 0 match table way 1                     ``u_slice_0/g_way[1].u_collar.g_narrow.u_sram.u_macro``
   4    slice 0 fragment buffer low half              ``u_slice_0/g_half[0].u_collar.g_wide.u_sram.u_macro``
   5    slice 0 fragment buffer high half             ``u_slice_0/g_half[1].u_collar.g_wide.u_sram.u_macro``
   6    slice 1 match table way 0                     ``u_slice_1/g_way[0].u_collar.g_narrow.u_sram.u_macro``
   7    slice 1 match table way 1                     ``u_slice_1/g_way[1].u_collar.g_narrow.u_sram.u_macro``
   8    slice 1 fragment buffer low half              ``u_slice_1/g_half[0].u_collar.g_wide.u_sram.u_macro``
   9    slice 1 fragment buffer high half             ``u_slice_1/g_half[1].u_collar.g_wide.u_sram.u_macro``
   10   slice 2 match table way 0                     ``u_slice_2/g_way[0].u_collar.g_narrow.u_sram.u_macro``
   11   slice 2 match table way 1                     ``u_slice_2/g_way[1].u_collar.g_narrow.u_sram.u_macro``
   12   slice 2 fragment buffer low half              ``u_slice_2/g_half[0].u_collar.g_wide.u_sram.u_macro``
   13   slice 2 fragment buffer high half             ``u_slice_2/g_half[1].u_collar.g_wide.u_sram.u_macro``
   14   slice 3 match table way 0                     ``u_slice_3/g_way[0].u_collar.g_narrow.u_sram.u_macro``
   15   slice 3 match table way 1                     ``u_slice_3/g_way[1].u_collar.g_narrow.u_sram.u_macro``
   16   slice 3 fragment buffer low half              ``u_slice_3/g_half[0].u_collar.g_wide.u_sram.u_macro``
   17   slice 3 fragment buffer high half             ``u_slice_3/g_half[1].u_collar.g_wide.u_sram.u_macro``
   18   context table                                 ``u_ingress.u_context.g_narrow.u_sram.u_macro``
   19   dependent-send table, entries 0 to 511        ``u_release.g_macro[0].u_table.g_wide.u_sram.u_macro``
   20   dependent-send table, entries 512 to 1023     ``u_release.g_macro[1].u_table.g_wide.u_sram.u_macro``
   ==== ============================================= =======================================================

.. end of the written table

2.4 BYPASS
----------

BYPASS selects a register of one bit between ``tdi`` and ``tdo``, which
captures 0 at Capture-DR.

3. BIST sequence
================

A run takes 10 x 256 = 2,560 operations of ``clk``, about 3.0 us at 850 MHz,
and a few cycles of synchronizer latency. It is driven as follows.

#. Load MBIST_CTRL and shift in 0, then shift in 1. The run starts at the
   second Update-DR.
#. Wait at least 4 us in Run-Test/Idle (200 TCK cycles), or poll the done bit.
#. Load MBIST_STATUS and shift out 21 bits. The run passes when done is 1 and
   fail is 0. Bits 20:2 name each failing macro.
#. Load MBIST_CTRL and shift in 0.
#. Apply a core reset (``rst_n``) before traffic, and rewrite the context and
   dependent-send tables, whose contents the run has overwritten.

4. Timing
=========

The TAP ports have the following budgets in the ``mbist`` and ``tap`` modes.
In ``func`` the TAP is held in reset.

.. table:: TAP port budgets

   ============ ====== ================================================
   Port         Dir    Budget
   ============ ====== ================================================
   ``tck``      in     20 ns period, 600 ps setup uncertainty
   ``tms``      in     8 ns input delay (40% of TCK)
   ``tdi``      in     8 ns input delay
   ``tdo``      out    8 ns output delay, launched on the falling edge
   ``trst_n``   in     asynchronous
   ============ ====== ================================================

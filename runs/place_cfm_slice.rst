.. ======================================================================
.. place_cfm_slice.rst
.. Slice placement runs and their findings
.. ======================================================================

===========================
Slice placement record
===========================

The slice was taken from the RTL of the shared checkout through ORFS
synthesis at the slow corner (ASAP7 SS, LVT first, empty adder map,
``-noabc``), then through the project's own floorplan, power grid, scan
replacement, global placement with stitching, and detailed placement. Timing
is at the slow corner with ideal clocks, scan flops and clock gates in, 5%
derates and the specification's uncertainty, on placement parasitics.

1. First placement: scan_en on a buffer chain
=============================================

The first complete run met every register-to-register path within 63 ps but
reported a worst slack of -1584 ps. All twenty worst paths started at
``scan_en``, which reaches 16,500 SE pins. The stock ``repair_design`` strung
those loads on one chain of 55 buffers:

.. code-block:: text

   235.2  235.2 v input external delay
    10.2  245.4 v scan_en (in)
    42.1  287.5 v load_slew7868/Y (BUFx16f_ASAP7_75t_R)
    ...
    44.8 2669.3 v load_slew7505/Y (BUFx16f_ASAP7_75t_R)
  -1584.3   slack (VIOLATED)

``repair_design -buffer_gain`` is deprecated in this OpenROAD and stops
with a segmentation fault after global placement, and the pre-placement
gain buffering put 15,568 buffers on 27,623 nets (+10.7% area). The flow
now builds a buffer tree of its own on every signal net with more than 64
loads after global placement (``flow/common/fanout.tcl``): the loads are
grouped by location, 24 to a BUFx12f at the group's centre, level by level.
``scan_en`` then takes three levels.

The same run showed the chain-end lockup latches placed by their last flop,
far from ``scan_out``, so that 173 ps of wire followed the latch. They are
now placed by the scan_out pin.

The following table compares the two runs. Both are on the slice RTL of
their time, which changed between them (57,000 to 58,000 cells).

.. table:: Slice placement before and after the fanout trees

   ============================== ============= ==============
   Figure                         First run     With trees
   ============================== ============= ==============
   Synthesized cells              59,544        57,985
   Placed cells (taps apart)      59,510        58,970
   Die (um)                       192.2 x 137.2 191.4 x 136.6
   Starting utilization           0.536         0.536
   Placed utilization             0.60          0.61
   Setup WNS (ps)                 -1584         +9.2
   Setup TNS (ps)                 -8,353,648    0
   Hold WNS, ideal clocks (ps)    -7.6          -7.6
   Scan chains (flops)            8 x 2059-2060 8 x 2076-2077
   SLVT share                     13.9%         13.6%
   ============================== ============= ==============

2. Worst paths and their RTL causes
===================================

With the trees in, the worst setup paths are these:

- ``u_slots.current_valid`` to the match-table address (``addr_in`` of both
  way macros), +9.2 ps. Eleven gates (AND4, OR4, AND4, AND3, AND2, NOR2,
  INV, AOI211, AO221, AO21, AO21) and five buffers stand between the slot
  state register and the BIST collar's input mux at E4. The match-table
  address is selected from the slot and queue state in the cycle of the
  read instead of being registered at E3.
- ``u_output.head`` to ``res_data`` and ``res_header``, +37.6 ps against an
  even split of the period with the top. The output queue's 4:1 read mux,
  selected by ``head``, drives the slice pins directly; no register stands
  between the queue and the pins.
- ``u_slots.slot_count`` (first run, -31 ps before the trees): sixteen gate
  levels from ``u_slots.read_pointer`` through the slot operation FIFO's
  read decode into the per-slot count update.

The slice holds 16,612 flops, of which 7,984 are the 28-entry slice input
queue (``u_queue``, 316 bits an entry, in flops), 2,811 ``u_slots``, 1,724
``u_buffer``, 1,351 ``u_output`` and 1,303 ``u_match``. That queue alone
takes about 20,000 of the 58,000 cells, against a plan of 26,000 for the
whole slice.

3. Not run or unchecked
=======================

The global route for the congestion figure did not finish within 40 minutes
on the second run and was stopped; the route now stops after 20 congestion
iterations. No clock tree was built, so hold figures are from ideal clocks.

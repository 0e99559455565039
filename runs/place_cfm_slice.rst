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

The first complete run missed by at most 63 ps on every path but one group,
and reported a worst slack of -1584 ps. All twenty worst paths started at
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

The following table compares the runs. Each is on the slice RTL of its
time, which changed between them.

.. table:: Slice placement runs

   ============================== ============= ============== ===============
   Figure                         First run     With trees     Clean make run
   ============================== ============= ============== ===============
   Synthesized cells              59,544        57,985         54,680
   Placed cells (taps apart)      59,510        58,970         53,902
   Tap cells                      2,883         2,793          2,771
   Die (um)                       192.2 x 137.2 191.4 x 136.6  190.1 x 135.5
   Starting utilization           0.536         0.536          0.535
   Placed utilization             0.60          0.61           0.59
   Setup WNS (ps)                 -1584         +9.2           +1.4
   Setup TNS (ps)                 -8,353,648    0              0
   Hold WNS, ideal clocks (ps)    -7.6          -7.6           -7.6
   Scan chains (flops)            8 x 2059-2060 8 x 2076-2077  8 x 2076-2077
   SLVT share                     13.9%         13.6%          13.3%
   ============================== ============= ============== ===============

The clean run is ``make place-cfm_top`` from an empty build folder, which
took 25 minutes for both levels on six threads. ``scripts/check_floorplan.tcl``
passes on it (27 of 27), and ``signoff run --early`` on its placed database
gives PARTIAL with lock, placement, exceptions, constrained and sdc passed,
with the [[mode]], [[inserted]] and [[timing.port]] entries listed for the
slice's configuration.

2. Worst paths and their RTL causes
===================================

In the clean run the worst setup paths are these:

- ``u_output.head`` to ``res_header`` and ``res_data``, +1.4 ps against an
  even split of the period with the top. The output queue's read mux,
  selected by ``head``, drives the slice pins through two gates and three
  buffers; no register stands between the queue and the pins.
- ``u_slots.current`` to the fragment-buffer macros' address and enable,
  +45.4 ps, through fourteen gates (INV, OA211, OR3, OA21, XOR2, AND4, NOR3,
  OAI21, OR4, OR2, OA22, AO21, AND3, INV) after the slot state register.
- Earlier RTL had ``u_slots.current_valid`` to the match-table address at
  +9.2 ps (eleven gates ahead of the collar's mux) and ``u_slots.slot_count``
  at -31 ps (sixteen gates from ``u_slots.read_pointer``); both have since
  been shortened in the RTL.

The slice holds 16,613 flops, of which about 8,000 are the 28-entry slice
input queue (``u_queue``, 316 bits an entry, in flops), 2,800 ``u_slots``,
1,700 ``u_buffer``, 1,350 ``u_output`` and 1,300 ``u_match``. That queue
alone takes about 20,000 of the 54,000 cells, against a plan of 26,000 for
the whole slice.

3. Congestion
=============

A global route of the clean run, capped at five overflow passes
(``make congestion-cfm_slice``), finished with congestion in 11,361 GCells of
about 79,000, with a total overflow of 61,759 tracks. The report lists at
most 10,000 GCells of each direction, and the vertical ones reach that
limit, so the figures are lower bounds. The overflow is almost all
vertical and lies in the band from 20 to 80 um above the south edge,
across the whole width, where the queue, the output
queue and the adder lanes sit below the macros and every signal pin is on
the south edge. The rows between the macros in the north stay nearly empty.
The queue's 28:1 read mux over 316 bits is the largest wiring load there.

To tell spreading from wiring demand, the same scan database was placed
again at a global placement density of 0.50 instead of 0.62, in a scratch
copy of the flow. The overflow hardly moved, so the demand itself, and not
the packing, is the cause:

.. table:: Slice congestion against placement density

   ============================== ============ ============
   Figure                         Density 0.62 Density 0.50
   ============================== ============ ============
   Total overflow (tracks)        61,759       59,512
   Horizontal GCells over         1,361        950
   Vertical GCells over           10,000       10,000
   Setup WNS (ps)                 +1.4         -0.6
   ============================== ============ ============

The slice did not route as it stood. The cause found later was not the
queue's wiring but the order of the scan chains, which ran every chain
across the whole height of the block (about 477,000 um of vertical scan
wire). With the chains ordered band by band the same flow routes without
overflow, as the slice's first full pass record gives. The flow's density
stays at 0.62.

4. Not run or unchecked
=======================

No clock tree was built, so hold figures are from ideal clocks. The route
above is a global route with capped overflow passes; no detailed route was
run.

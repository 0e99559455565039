.. ======================================================================
.. third_pass.rst
.. Slice route layers and both detailed routes side by side
.. ======================================================================

==========================
Third clean-checkout pass
==========================

``make signoff`` started at 14:28 UTC from a fresh clone of commit
1b407e1 with an empty build folder, on the 15-core machine. The second
pass had shown that the slice's detailed route alone took over four
hours, so this pass was used to find why and to route both levels side
by side. Timing is at SS for setup and FF for hold, with 5% derates and
the specification's uncertainty.

1. Run
======

Both levels repeated the second pass up to their global routes exactly,
with the same slacks and cell counts at every stage and the same count of
violations after the slice's first routing pass. The slice reached
its detailed route after 18 minutes, and the top ended its global route after 47.

The two detailed routes together need about 51 GB (29 and 22 GB at their
peaks), against 47 GB of memory, so ``make signoff`` routes the top only
after the slice. For this pass the machine was given 24 GB of swap space,
the waiting ``make`` was stopped, and the top's detailed route was started
beside the slice's by ``make route-cfm_top`` with the slice's files
assumed done (the same recipe, at a lower priority). Swap use read 3 GB
at most when checked. The first such call named the slice's files by relative
paths, which make did not match, so it started a second slice route for
a few seconds and truncated the running route's log. That route's figures
below were read from its log before then and from its later lines.

2. Slice detailed route
=======================

The slice's first route on the closure layout (second pass) needed 41 to
60 minutes for each of its first three passes and still held 21
violations after pass 7. Its global route had left M2 and M3, the two
lowest routing layers, with 62% of the wire, while M5 and M6 were nearly
empty:

.. table:: Slice global route by layer

   ======= ================= ============= ============== ==============
   Layer   Adjustment before Usage before  Adjustment now Usage now
   ======= ================= ============= ============== ==============
   M2      0.2               47.5%         0.5            54.4%
   M3      0.05              45.5%         0.4            56.8%
   M4      0.2               35.9%         0.2            42.7%
   M5      0.05              12.4%         0.1            28.6%
   M6      0.2               8.3%          0.1            13.7%
   ======= ================= ============= ============== ==============

Usage is of each layer's capacity after its adjustment, so the demand on
M2 and M3 fell by 28% and 24% while their usage rose. Counted in 5 um
tiles from the guides, the busiest 1% of tiles stood at 92% of M2's
tracks and 98% of M3's before, and at 76% and 78% now, with M4
reaching 84% by the south edge, where 892 pins meet their port buffers and the input
registers beside them. The placer keeps the settings' adjustments, so the
placement and tree are unchanged (the tree database is byte-identical),
and the new adjustments are set for the routing stages in the slice's
routing settings (commit d29385a). The global route had no overflow after
two extra passes, 0.8% more wire, setup +2.6 ps and hold +6.9 ps after
its repair (against -1.2 ps and +7.8 ps), and 60,416 cells.

The route of commit 1b407e1 was stopped in pass 1 and the slice routed
again from the new global route. The following table gives the
violations after each pass. Elapsed times of this pass were shared with
the top's detailed route until 17:58, which slowed both, and pass 2 with
a CI run at a lower priority. The route ended with no violation after
pass 6, at 19:57, against 21 after pass 7 before. Passes 3 to 6 had the
machine to themselves and took 53 minutes.

.. table:: Slice detailed route, twelve threads

   ====== ============= ========= ============= ===================
   Pass   Second pass   Minutes   This pass     Minutes
   ====== ============= ========= ============= ===================
   0      42,592        41        29,378        47 (shared)
   1      8,943         60        4,916         70 (shared to 17:58)
   2      7,047         49        3,822         46 (CI beside it)
   3      576           35        229           26
   4      182           14        40            9
   5      86            9         8             11
   6      26            30        0             7
   7      21            21        not run       \-
   ====== ============= ========= ============= ===================

Pass 0 took the same processor time (5 h 46 min against 6 h 0 min), since
it routes every net, but left 31% fewer violations, and the fewer that
remain the less each later pass has to repair. The violations after
pass 0 by kind:

.. code-block:: text

   route of commit 1b407e1       M2     M3     M4     M5
     Short                       3779   2652    827    267
     eolKeepOut                  7920   2703   2084    231
     Metal Spacing               1066   4161   1228    488
   route of commit d29385a
     Short                       1761    771    845    485
     eolKeepOut                  5400    877   1421    300
     Metal Spacing                552   1926   1215    635

3. Top detailed route
=====================

The top's detailed route ran beside the slice's from 15:42 and was
stopped at 17:58, after pass 1, to give the slice the machine:

.. table:: Top detailed route, twelve threads, shared with the slice's

   ====== ============ =========
   Pass   Violations   Minutes
   ====== ============ =========
   0      62,253       50
   1      33,474       89
   ====== ============ =========

The first clean-checkout pass's top, on the earlier floorplan, routed in
54 minutes in all. These violations lie mostly on M2 to M4 (shorts 5,444,
5,002 and 2,862 after pass 0). Counted from the global route's guides in
10 um tiles, the crowded tiles are in the south band: at its east end by
the out_* pins (x 500 um, y 10 to 50 um), where the guides ask for 1.1 to
1.3 times the M2 and M3 tracks, and along its top edge under the east
column of slices (x 340 to 400 um, y 50 to 70 um), with M4 and M5 at 0.8
to 0.9. The top edge under the east column is also where the global
route's first pass overflowed (top row channel record). Relieving these
tiles is the next step for the top's route.

4. What was not run
===================

After the slice's route, its route ECO stage found no violation to
reroute, and its filler, final reports and GDS ran. The flow's own final
report, on one extraction read for both corners, gives setup +79.6 ps at
SS and hold -41.1 ps at FF, the worst hold paths from scan_in ports and
into an SRAM's write data. The slice's views were being written when this
record was written. The top's route did not end, so the slice's
``signoff run``, the top's later stages and ``signoff run``, flat timing,
the targets script, the final-netlist scan and BIST simulations and
``make handoff`` did not run.

The routed-database ECO's edits were replayed on the routed slice, up to
its incremental global route, in a scratch copy of the timing ECO stage
that stops before the detailed route. On its own extraction the slice
read setup +9.1 ps, hold +3.5 ps and 66 slew violations. The edits added
27 buffers and no port or clock buffer, and took the wires off 42 nets.
No net whose pins changed kept its wires, and 59,879 of 59,948 nets had
guides before the incremental route (59,906 after). Every new buffer lies
under other nets' wires on M2 to M6 (63 M2 shapes and 40 V2 to V3 vias
over them), none on M1. The ECO's detailed route was not run, so the
earlier trial's 1.2 million violations (900 new cells, 1,802 nets) are
still not explained. The four-state check
passed (744 checks) at the start of the pass. The slice's floorplan check
passed in the CI run of commit d29385a (27 of 27), as did the top's on its
floorplan stage (24 of 24).

The detached ``make`` means that this pass does not stand for one
``make signoff``. With the route settings of commit d29385a the slice
left 31% to 60% fewer violations after each of its first four passes
and ended two passes sooner. Passes 3 to 6 took 53 minutes against 88
before. The earlier passes' times are not comparable, since both passes
shared the machine in different ways. The top's route needs the band's crowding
relieved before a pass of both levels can end in one session.

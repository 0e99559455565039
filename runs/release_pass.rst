.. ======================================================================
.. release_pass.rst
.. Release 1.0: make signoff from a clean checkout of commit 57ad3e3
.. ======================================================================

==========================
Release 1.0 pass record
==========================

Release 1.0 is commit 57ad3e3. ``make signoff`` ran from a fresh clone of
it, with an empty build folder, on the 15-core machine of the earlier
passes. It took both levels from the RTL through synthesis, the floorplan,
scan, placement, the clock tree, global and detailed routing, filler and
GDS, wrote the slice's views one corner a session, ran the whole
``signoff run`` at each level with ``--record``, the final-netlist scan and
BIST simulations and the four-state check, and then the project's
checks. The run began at 12:13 UTC and ended at 18:12 UTC, after 5 h 59 min.
Beside it, ``signoff run --release`` ran at each level on the same build
folder, each into a folder of its own, and ``make handoff`` ran in a copy
of the clone taken after the top's GDS (Section 5). Setup is at SS and
hold at FF, with 5% derates and the specification's uncertainty.

1. Stages
=========

The following table gives the end of each stage, read from the times of
the files that each stage writes.

.. table:: Stage times of the release pass

   =========================== ============ ============ =====================
   Stage                       Slice        Top          Note
   =========================== ============ ============ =====================
   synthesis                   1 min 46 s   1 min 2 s    top after the slice's
                                                         abstract, from 12:22
   floorplan to placement      6 min 24 s   6 min 4 s
   clock tree                  2 min        3 min 48 s   top after the routed
                                                         slice's views, 14:38
   global route                2 min 35 s   33 min 37 s
   detailed route              2 h 8 min    1 h 18 min   twelve threads
   filler, GDS, views          3 min 49 s   1 min 50 s   views of the slice
   ``signoff run``             30 min       50 min       four and eight jobs
   project's checks            \-           46 min       after both runs
   =========================== ============ ============ =====================

The slice's detailed route ended its passes with 20,464, 3,931, 3,087,
238, 55, 1 and 0 violations. The top's tree and global route repeated the
ninth pass's stage reports exactly: 17 regional clock buffers, 2,117
repair buffers on 1,144 nets at the tree stage and 2,623 on 1,238 nets at
the global route, no overflow, setup met and hold at -4.8 ps on the
global route's estimates. The top's detailed route ended its passes with
22,052, 3,912, 2,992, 85, 16, 14, 14 and 0 violations, the ninth pass's
sequence, at a peak of 30.1 GB.

2. Slice
========

.. code-block:: text

   SIGNOFF PASS cfm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.010797 hold_slack_ns=0.00255 power_mw=36.705 wire_length_um=5.8853e+05

These are the figures of the seventh pass's clean checkout of commit
a8c328a, whose slice stages are unchanged at commit 57ad3e3. The scan
simulation passed on all 8 chains, shift and capture.

3. Top
======

.. code-block:: text

   SIGNOFF OPEN cfm_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0 hold_slack_ns=0.007945 power_mw=187.15 wire_length_um=1.5575e+06

Every check that the top's sign-off run judged gave the ninth pass's
figures. Setup and hold are met in every mode and corner; route check,
LVS, DRC, equivalence, gate-level simulation (24 of 24), crossings, RTL
matching, the slice abstract, levels, IR drop (1.52%) and power pass. The
two open checks hold:

- electrical: 22 pins over the 320 ps slew limit at SS, up to 402.3 ps
  (place15686/A), and 5 at TT and FF; and port buffers, 18 ports that
  meet logic with no buffer (ahb_hready, ahb_hreadyout, ahb_hsel,
  ahb_htrans[1], hresetn and 13 more). The pending row had named only the
  slew pins, and the port buffers had failed in the ninth pass too, under
  the same open check.
- clocks: clock slew up to 144.3 ps at TT on u_ingress.e1_header[5]/CLK,
  7 of 9,291 pins; every port register lies within the port skew limit.

The top's scan simulation passed on all 6 chains, shift and capture, the
BIST simulation passed March C- on all 19 macros through the TAP, and the
four-state reset check passed its 744 checks.

4. Project's checks
===================

After both sign-off runs, ``make signoff`` ran flat timing, the targets
script, the scan hop check and both levels' floorplan checks:

.. table:: Flat timing over both final netlists

   ============= ======= ============ ============ ==================
   Mode          Corner  Setup (ps)   Hold (ps)    Pins over the slew
                                                   limit
   ============= ======= ============ ============ ==================
   func          SS      0.0          +23.1        22
   scan_shift    SS      +271.5       +30.0        22
   scan_capture  SS      0.0          +23.1        22
   mbist         SS      0.0          +23.1        22
   tap           SS      0.0          +23.1        22
   func          FF      +164.0       +4.3         5
   scan_shift    FF      +351.8       +9.5         5
   scan_capture  FF      +164.0       +4.3         5
   mbist         FF      +164.0       +4.3         5
   tap           FF      +164.0       +4.3         5
   ============= ======= ============ ============ ==================

Flat timing fails on the slew pins alone (worst 410.3 ps at SS); no setup
or hold endpoint fails. The targets script missed 1 of its 28 rows, the
top's own cells after the tree, 42,181 against 38,400 + 5% (10,514 hold
delay cells apart); the slice's cells were 54,801 at placement and 58,451
after the tree (2,039 hold delay cells apart), the top's 35,384 at
placement, the mean clock insertion 291.7 ps in the slice and 494.5 ps at
the top at SS, the SLVT share 10.6% overall, and the IR drop over both
levels 2.28% at 1.25 times the sign-off figures. The scan hop check
passed, and the floorplan checks passed 27 of 27 rows on the slice and 35
of 35 on the top, every channel 12.0 um.

5. Release runs and hand-off
============================

``signoff run --release`` ran at each level into a folder of its own,
the slice's from 15:06 to 15:37 on four jobs, beside the top's route, and
the top's from 16:37 to 17:41 on six jobs, beside the top's own sign-off
run:

.. code-block:: text

   SIGNOFF PASS cfm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cfm_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

At the release bars the record check passes at both levels, and the
top's two open checks fail, since nothing may be open. The slice is
therefore released signed off and the top is not.

``make handoff`` ran in a copy of the release clone, taken at 16:37 after
the top's GDS, from 16:37 to 16:46. make found every stage current by
the content of its inputs, wrote the top's views one corner a session and
the constraints of each mode, and collected and checked the views:

.. code-block:: text

   build/handoff/cfm_top.gds: cfm_slice placed 4 times, with 984461 instances and 791903 shapes of its own
   HANDOFF PASS, 35 views in build/handoff

The layout picture of the top (``make picture-cfm_top`` in the same copy)
is the same file, byte for byte, as the ninth pass's, runs/top_ninth.png.

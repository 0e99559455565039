.. ======================================================================
.. top_slew_trials.rst
.. The ninth pass's slew pins read, and three trials at the global route
.. ======================================================================

=========================================
Top slew: the ninth pass read, and trials
=========================================

The ninth pass's top sign-off (commit f87c098) left 22 pins over the
320 ps slew limit at SS and 7 clock pins over 60 ps at TT. This record
reads them on that pass's routed database and extraction, and gives three
trials of the top's tree stage and global route, each run from the
ninth pass's top placement at six threads. None of them was routed.
Setup is at SS and hold at FF.

1. The data pins
================

Each net was read for its driver, its sinks, its routed length on each
layer and its extracted resistance and capacitance. The fitted
capacitance of the last column is that of the same wires at the average
capacitance of each layer over the whole top (Section 2).

.. table:: Nets of the worst slew pins, ninth pass, SS

   ============================ ======= ======== ====== ============ ======== =================
   Pin                          Slew ps Length   M2, M3 Extracted C  Fitted C Extracted R
   ============================ ======= ======== ====== ============ ======== =================
   place15686/A                 402.3   220 um   31 um  56.2 fF      34.2 fF  3.5 kOhm
   wire19388/A                  396.7   188 um   126 um 40.6 fF      35.1 fF  5.1 kOhm
   wire19353/A                  383.8   197 um   197 um 35.1 fF      35.9 fF  6.1 kOhm
   u_slice_2/post_step[82]      367.6   162 um   0      42.1 fF      25.4 fF  2.3 kOhm
   place15685/A                 357.2   222 um   0      54.9 fF      35.1 fF  3.2 kOhm
   _31784_/A2                   339.6   135 um   0      36.1 fF      29.5 fF  1.8 kOhm
   place15625/A                 334.3   194 um   157 um 36.3 fF      35.5 fF  6.2 kOhm
   hold24944/Y                  325.4   78 um    78 um  16.4 fF      14.2 fF  3.0 kOhm
   ============================ ======= ======== ====== ============ ======== =================

Three classes follow from it:

- Wires across a slice on M7, driven from the row channel or the band by
  a ``BUFx16f`` or a slice's port buffer (place15686, place15685,
  post_step): their extracted capacitance is 1.5 to 1.7 times the
  layer's average, as for a wire between two neighbours of a bus at
  minimum spacing. No repeater can stand over a slice, and the repair's
  estimate, which has no neighbours, reads them well under its target.
- Wires from a north slice's output to a repeater that legalization put
  in the west column or the column channel (wire19388 at x 30.9 um,
  wire19353, place15625): 126 to 197 um on M2 and M3 along the row
  channel and the band, at 5 to 6 kOhm. The estimates read these wires
  at no less than their extraction, and the global route's repair left
  wire19353/A at 386.4 ps and wire19388/A at 349.6 ps on its own
  estimates.
- Delay cells of the hold repair, which runs after the slew repair, at
  the start of a long hop (hold24944, an ``HB4xp67`` driving 78 um).

2. Layer capacitance of the top
===============================

The routed length of every signal net on each layer and its via count
were read from the ninth pass's final database and fitted by least
squares to the extracted capacitance of the 18,875 nets of 20 um or more.

.. table:: Layer capacitance, fF/um

   ====== ============ ==========
   Layer  Kit's value  Fitted
   ====== ============ ==========
   M2     0.1845       0.1846
   M3     0.1540       0.1777
   M4     0.1894       0.2048
   M5     0.1716       0.1923
   M6     0.1761       0.2186
   M7     0.1470       0.1495
   ====== ============ ==========

Over all these nets the extraction is 10% above the kit's estimate, and
12% over the 5,147 nets longer than 100 um; the fitted resistance matches
the kit's within 3% in total. The fit explains the average, not the
wires of the first class, which sit 50 to 70% above it.

3. Trials
=========

Every trial reran the top's tree stage and global route. The clock and
slew figures below are read on the global route's estimates with the
fitted capacitance, in one script over each database, with clock pins
judged at SS (the stage holds no TT corner).

- Trial A: the tree stage clones again every clock gate whose registers
  span more than 60 um, one copy for each 60 um square (commit 96742f2);
  the global route estimates with the fitted capacitance and runs with
  the router's resistance-aware option.
- Trial B: as trial A without the resistance-aware option, and with the
  slew repaired again after the global route's hold repair.
- Trial C: the gate squares of trial A on the kit's layer capacitance,
  and every repeater that a repair of the tree stage or the global route
  places over a slice or a macro moved to the block's nearest edge, 1 um
  outside it, before legalization, so that the wire crosses the block
  unbuffered, as the plan has it.

.. table:: Global route of the trials, estimates

   ================================ ============ ============ ============ ============
   Figure                           Ninth pass   Trial A      Trial B      Trial C
   ================================ ============ ============ ============ ============
   Gates cloned again at the tree   -            4, 11 copies 4, 11 copies 4, 11 copies
   Registers beyond 58.8 ps, tree   1            1            1            1
   Repeaters moved off the blocks   -            -            -            1,759, 26
   Slew repair after the route      2,623 buf.   3,454 buf.   3,563 buf.   2,617 buf.
   Repair after the hold repair     -            -            60 buf.      -
   Data pins over 320 ps            4 (416.9 ps) 4 (432.7 ps) 9 (374.1 ps) 20 (484.2)
   Data pins, kit's capacitance     2 (386.4 ps) not read     not read     12 (443.6)
   Clock pins over 60 ps at SS      38 (179.3)   15 (96.4)    28 (87.3)    22 (87.4)
   Setup, hold                      0.0, -4.8    0.0, -8.9    -16.0, -19.6 0.0, -18.6
   Global route time                1.6 min      7.8 min      1.6 min      1.6 min
   ================================ ============ ============ ============ ============

The ninth pass's column reads its own database with the fitted
capacitance. Setup and hold are those of each stage report: on the kit's
values for the ninth pass and trial C, on the fitted ones for trials A
and B. Trial C moved 1,759 of the tree stage's 2,118 repair buffers, 28.9
um on average, and 26 of the global route's 2,617.

The split gates take the e1 gate's long leaf off the tree: its seven
registers, 119.6 to 179.3 ps on the ninth pass's estimates, are no longer
on any list. The worst clock pins are now ``u_regs.send_wdata`` on a leaf
of regional buffer 16 in the east column (13 sinks over 128 um), which
the ninth pass had too. Commit 96742f2 keeps the split. The fitted
capacitance added 831 repair buffers and left as many data pins, the
resistance-aware route moved 1% of the wire from M3 to M7 at five times
the router's time, and the repair after the hold repair cost setup and
hold. In trial C the north slices' outputs no longer reach repeaters in
the west column, but hold delay cells at the head of long hops into the
return stages' skid registers took their place (hold25949/Y at 418.2 ps,
u_return_1.skid_beat[62]/D at 443.6 ps), and hold read -18.6 ps. None of
these four is kept.

4. What is left
===============

The first class needs the plan's own rule for wires over a slice: a
repeater on each side of the slice, in the channel or the band, and a
wire over the slice bounded by the slew limit at the capacitance of a
bus neighbour. The second class goes with the repeaters kept off the
slices (trial C), but only with the third class fixed too: a hold repair
that puts its delay cells at the end of a long hop, or one that resizes
the cell that drives the hop. All three are open in signoff/pending.

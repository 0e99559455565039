.. ======================================================================
.. runs.rst
.. Table of implementation runs
.. ======================================================================

==============
Run table
==============

Each row is one run of the flow that decided something. Setup is at the
slow corner (ASAP7 SS) and hold at the fast corner (FF), with scan flops,
clock gates, 5% OCV and the specification's uncertainty. Placement rows
have ideal clocks and placement parasitics, and their hold column is at
SS. Rows from the clock tree on have propagated clocks. Cells are placed
standard cells without taps, fill or macros. Overflow is that of a global
route with no overflow passes unless the row is a global route.

.. table:: Runs

   ===================== ========= ======== ============ ========= ========== ========= ==================== ========
   Run                   Stage     WNS (ps) TNS (ps)     Hold (ps) Overflow   DRC       Die (um)             Cells
   ===================== ========= ======== ============ ========= ========== ========= ==================== ========
   slice, first          placement -1584    -8,353,648   -7.6      not run    not run   192.2 x 137.2        59,510
   slice, fanout trees   placement +9.2     0            -7.6      not run    not run   191.4 x 136.6        58,970
   slice, CI at 96c5b4e  placement +1.4     0            -7.6      not run    not run   190.1 x 135.5        53,902
   top, first            placement -676.9   -14,915.6    -7.4      not run    not run   514.9 x 367.7        22,793
   top, second           placement -263.9   -17,372.6    -7.4      not run    not run   514.9 x 367.7        22,793
   top, third            placement -194.6   -3,239.2     -7.4      not run    not run   514.9 x 367.7        22,779
   top, channel blockage placement -234.7   -2,035       -7.4      not run    not run   511.9 x 365.6        24,795
   top, merge and reset  placement 0.0      0            -7.4      not run    not run   511.9 x 365.6        24,845
   slice, band-first     placement +81.4    0            -7.6      93         not run   190.1 x 135.5        53,729
   slice, clock tree     CTS       +43.4    0            -1.0      not run    not run   190.1 x 135.5        68,142
   slice, global route   GRT       +26.5    0            -5.3      0          not run   190.1 x 135.5        68,238
   top, band-first       placement +3.3     0            -7.4      not run    not run   511.9 x 365.6        23,139
   top, clock tree       CTS       -308.9   -4,450       +5.1      285,899    not run   511.9 x 365.6        29,798
   top, M6 at the top    placement -5.3     -5.3         -7.3      not run    not run   511.9 x 365.6        23,374
   top, M6 at the top    CTS       -324.5   -4,183       +7.4      not run    not run   511.9 x 365.6        30,996
   slice, detailed route DRT       +147.4   0            -62.5     0          0         190.1 x 135.5        68,238
   slice, sign-off       signoff   +8.7     0            -7.9      0          0         190.1 x 135.5        68,238
   top, third            placement -50.2    -285.2       -7.2      20,473     not run   512.8 x 366.1        24,686
   top, third            CTS       -1.3     -7.4         +6.6      not run    not run   512.8 x 366.1        31,858
   top, third            GRT       -114.5   -15,752      -61.9     0          not run   512.8 x 366.1        32,125
   top, detailed route   DRT       +39.2    0            -163.3    2          not run   512.8 x 366.1        32,125
   top, sign-off         signoff   -120.0   -6,507       -690.2    2          0         512.8 x 366.1        32,125
   slice, clean checkout signoff   +8.7     0            -7.9      0          0         190.1 x 135.5        68,238
   top, clean checkout   placement -44.5    -198.0       -7.3      not run    not run   512.8 x 366.1        24,849
   top, clean checkout   CTS       -11.2    -41.2        +6.6      not run    not run   512.8 x 366.1        31,967
   top, clean checkout   GRT       -114.5   -25,606      -17.1     0          not run   512.8 x 366.1        32,181
   top, clean checkout   DRT       +106.5   0            -197.6    0          not run   512.8 x 366.1        32,181
   top, clean checkout   signoff   -103.0   -2,625       -725.2    0          0         512.8 x 366.1        32,181
   top, registers held   placement -512.3   not read     not read  not run    not run   512.8 x 366.1        not read
   top, cones six deep   placement -231.7   not read     not read  not run    not run   512.8 x 366.1        not read
   top, cones six deep   CTS       -9.2     not read     -207.4    217,425    not run   512.8 x 366.1        not read
   slice, by leaf        placement +64.3    0            +18.4     not run    not run   190.1 x 135.5        54,801
   slice, by leaf        CTS       +19.7    0            +9.7      not run    not run   190.1 x 135.5        60,191
   slice, by leaf        GRT       -1.2     -1.2         +7.8      0          not run   190.1 x 135.5        60,341
   top, 12 um channel    placement +34.8    0            -7.3      not run    not run   512.8 x 366.1        38,644
   top, 12 um channel    CTS       -31.4    -49.4        +6.5      not run    not run   512.8 x 366.1        46,916
   top, 12 um channel    GRT       -315.9   -53,571      -144.1    0          not run   512.8 x 366.1        46,916
   top, 12 um channel    DRT       not read not read     not read  0          33,474    512.8 x 366.1        46,916
   slice, M2 M3 adjusted GRT       +2.6     0            +6.9      0          not run   190.1 x 135.5        60,416
   slice, M2 M3 adjusted DRT       not read not read     not read  0          0         190.1 x 135.5        60,416
   slice, M2 M3 adjusted final     +79.6    0            -41.1     0          0         190.1 x 135.5        60,416
   slice, M2 M3 adjusted signoff   +9.9     0            +3.5      0          0         190.1 x 135.5        60,416
   top, strips by rank   placement +34.7    0            -7.3      not run    not run   512.8 x 366.1        39,691
   top, strips by rank   CTS       -15.0    -67.2        -23.2     not run    not run   512.8 x 366.1        48,380
   top, strips by rank   GRT       -271.3   -14,371      -133.3    0          not run   512.8 x 366.1        48,380
   top, strips by rank   DRT       not read not read     not read  0          220       512.8 x 366.1        48,380
   top, strips by rank   final     +87.7    0            -243.8    0          220       512.8 x 366.1        48,380
   top, strips by rank   signoff   -302.3   -47,660      -141.7    0          27        512.8 x 366.1        48,380
   slice, slew repair    GRT       +0.4     0            +4.1      0          not run   190.1 x 135.5        60,490
   slice, slew repair    DRT       not read not read     not read  0          0         190.1 x 135.5        60,490
   slice, slew repair    signoff   +10.8    0            +2.6      0          0         190.1 x 135.5        60,490
   top, spill strips     placement -110.6   -11,147.4    -7.4      not run    not run   512.8 x 366.1        47,666
   top, fed cells 4 deep placement -130.6   -10,773.2    -7.4      not run    not run   512.8 x 366.1        45,350
   top, fifth pass       placement -212.6   -3,492.7     -7.3      not run    not run   512.8 x 366.1        37,807
   top, fifth pass       CTS       -1.9     -1.9         +3.6      not run    not run   512.8 x 366.1        44,767
   top, fifth pass       GRT       -41.8    -2,473.4     -55.9     0          not run   512.8 x 366.1        45,948
   top, fifth pass       DRT       not read not read     not read  0          0         512.8 x 366.1        45,948
   top, fifth pass       final     +124.8   0            -95.1     0          0         512.8 x 366.1        45,948
   top, fifth pass       signoff   -54.6    -196.1       -33.8     0          2         512.8 x 366.1        45,948
   top, GRT repair       GRT       -38.6    -3,557.7     -17.0     0          not run   512.8 x 366.1        46,391
   top, GRT repair       DRT       not read not read     not read  0          0         512.8 x 366.1        46,391
   top, GRT repair       final     +128.1   0            -95.1     0          0         512.8 x 366.1        46,391
   top, GRT repair       signoff   -10.9    -130.8       -8.4      0          0         512.8 x 366.1        46,391
   top, sixth pass       GRT       stopped  not read     not read  0          not run    512.8 x 366.1        not read
   top, buffers kept     GRT       -27.4    -954.4       +3.2      0          not run    512.8 x 366.1        not read
   top, port buffer      GRT       -77.3    -541.7       -7.6      0          not run    512.8 x 366.1        not read
   slice, seventh pass   sign-off  +10.8    0            +2.6      0          0          190.1 x 135.5        not read
   top, root at pin      GRT       -87.7    -1,013.4     -0.9      0          not run    512.8 x 366.1        not read
   top, reset registers  GRT       -101.2   -990.6       +0.2      0          not run    512.8 x 366.1        not read
   top, tree delay       GRT       -77.9    -1,997.7     -2.2      0          not run    512.8 x 366.1        not read
   top, seventh pass     sign-off  -43.2    -320.2       -13.7     0          6          512.8 x 366.1        not read
   top, west pins        GRT       -37.3    -370.6       -7.7      0          not run    512.8 x 366.1        not read
   slice, eighth pass    sign-off  +10.8    0            +2.6      0          0          190.1 x 135.5        not read
   top, tree on chain    CTS       not read not read     -149.6    not run    not run    512.8 x 366.1        not read
   top, eighth tree      CTS       not read not read     -70.3     not run    not run    512.8 x 366.1        not read
   top, eighth pass      GRT       0.0      0            -19.4     0          not run    512.8 x 366.1        51,692
   top, eighth pass      sign-off  -5.4     -5.4         +2.3      0          4          512.8 x 366.1        51,692
   top, regional tree    CTS       not read not read     -2.1      not run    not run    512.8 x 366.1        not read
   top, ninth pass       GRT       0.0      0            -4.8      0          not run    512.8 x 366.1        not read
   top, ninth pass       sign-off  met      0            met       0          0          512.8 x 366.1        not read
   top, squares A        GRT       0.0      0            -8.9      0          not run    512.8 x 366.1        not read
   top, squares B        GRT       -16.0    -18.2        -19.6     0          not run    512.8 x 366.1        not read
   top, squares C        GRT       0.0      0            -18.6     0          not run    512.8 x 366.1        not read
   slice, release 1.0    sign-off  +10.8    0            +2.6      0          0          190.1 x 135.5        58,451
   top, release 1.0      GRT       0.0      0            -4.8      0          not run    512.8 x 366.1        not read
   top, release 1.0      sign-off  0.0      0            +7.9      0          0          512.8 x 366.1        42,181
   slice, tenth          placement +61.0    0            +18.6     not run    not run   190.5 x 136.1        55,817
   slice, tenth          CTS       +24.3    0            +8.4      not run    not run   190.5 x 136.1        61,601
   slice, tenth          GRT       +14.9    0            +9.8      0          not run   190.5 x 136.1        61,938
   slice, tenth          DRT       not read not read     not read  0          9         190.5 x 136.1        61,938
   slice, tenth ECO      DRT       not read not read     not read  0          1,080     190.5 x 136.1        61,938
   top, tenth            placement +85.6    0            +19.9     not run    not run   512.8 x 366.1        37,604
   slice, eleventh       placement +60.5    0            +18.2     not run    not run   190.1 x 135.5        55,717
   slice, eleventh       CTS       +18.0    0            +1.9      not run    not run   190.1 x 135.5        61,398
   slice, eleventh       GRT       +10.8    0            +9.0      0          not run   190.1 x 135.5        61,629
   slice, eleventh       DRT       not read not read     not read  0          0         190.1 x 135.5        61,629
   slice, eleventh       sign-off  +30.4    0            -0.8      0          0         190.1 x 135.5        61,629
   slice, eleventh ECO   DRT       +22.1    0            +3.8      0          0         190.1 x 135.5        not read
   top, eleventh         placement +99.2    0            +19.6     not run    not run   512.8 x 366.1        37,528
   top, eleventh         CTS       0.0      0            -103.1    not run    not run   512.8 x 366.1        51,070
   top, eleventh         GRT       -46.6    -493.8       -19.3     0          not run   512.8 x 366.1        55,380
   top, eleventh         sign-off  -63.5    -584.5       +5.0      0          0         512.8 x 366.1        55,380
   slice, twelfth ECO    DRT       +22.1    0            +3.8      0          0         190.1 x 135.5        61,634
   slice, twelfth        sign-off  +34.9    0            +3.8      0          0         190.1 x 135.5        61,634
   top, twelfth          CTS       0.0      0            -1.4      not run    not run   512.8 x 366.1        52,498
   top, twelfth          GRT       -20.8    -20.8        +0.6      0          not run   512.8 x 366.1        57,035
   top, twelfth          DRT       not read not read     not read  0          0         512.8 x 366.1        57,035
   top, twelfth          sign-off  met      0            -21.3     0          not read  512.8 x 366.1        57,035
   top, thirteenth ECO   DRT       0.0      0            -7.1      0          0         512.8 x 366.1        57,068
   top, thirteenth       sign-off  met      0            -7.1      0          0         512.8 x 366.1        57,068
   top, second ECO       DRT       0.0      0            +4.9      0          0         512.8 x 366.1        57,085
   top, second ECO       sign-off  met      0            +4.9      0          0         512.8 x 366.1        57,085
   top, ECO margin       DRT       0.0      0            +5.1      0          0         512.8 x 366.1        57,088
   top, ECO margin       sign-off  met      0            +5.1      0          0         512.8 x 366.1        57,088
   ===================== ========= ======== ============ ========= ========== ========= ==================== ========

The first two slice rows are on RTL from before the slice's last changes.
The overflow of the band-first slice row is that of its global placement.
The records of the runs are in the placement records of each level, the
LANES trial and the first full pass records of each level. The rows from
"top, merge and reset" on are runs of this repository's flow on the
working tree at the commits that the records name, which CI does not
repeat beyond the slice's placement.

The slice's detailed-route row gives the flow's own report on extracted
parasitics, with both corners in one session. Its sign-off row is the
whole ``signoff run`` of the slice at commit cda1bdf, the worst of every
mode and corner (setup in func at SS, hold at FF), with the router's
violations and the DRC deck's count. The top's third pass is on the RTL
of commit 9fbb0eb with the flow of commits 2963269 to bb5fdb9. Its
detailed-route row is the flow's report on the slice's clock-tree views,
and its sign-off row the whole ``signoff run`` of the top at commit
bb5fdb9 on the routed slice's views (hold in scan_shift at SS, 92.8 ps in
func at FF).

The clean-checkout rows come from ``make signoff`` in a fresh clone of
commit 4427cd2 (the clean-checkout pass record). Every slice stage
repeated the first full pass, so only its sign-off row is repeated. The
top's netlist differs from the third pass by its kept state encodings.
Its detailed-route row is the flow's report on the slice's clock-tree
views with one extraction for both corners, and its sign-off row the whole
``signoff run`` (hold in scan_shift at SS, 46.0 ps in func at FF).

The rows from "top, registers held" on come from the runs of the top row
channel record and of the slice closure record. The three top rows before
"slice, by leaf" were stopped or superseded, so not every figure was
read. The "slice, by leaf" and "top, 12 um channel" rows are stages of the
pass of commit 8b2c82c (the second clean-checkout pass record), which
repeated the runs of those records exactly.

The "top, 12 um channel" global-route row has no repair after the route.
It, the top's detailed-route row and both "slice, M2 M3 adjusted" rows
come from the third clean-checkout pass (its record), begun at commit
1b407e1, whose slice was routed again at commit d29385a with more
capacity taken off M2 and M3. The DRC column of the detailed-route rows
is the router's own count after the last pass that ran: the top's route
was stopped after pass 1, and the slice's ended with none after pass 6.
The detailed-route stage writes no timing report. The slice's final row
is the flow's own report after filler, on one extraction read for both
corners.

The rows "slice, M2 M3 adjusted" signoff, "top, strips by rank" and
"slice, slew repair" come from the fourth pass record, which continued
the third pass's build folder. The top's rows are of commit 6a78b41 on
the slice routed at commit d29385a; its final row is the flow's report on
the slice's clock-tree views, and its sign-off row the whole ``signoff
run`` (setup in func at SS, hold at FF, TNS the sum over the missing
endpoints). The slice's slew-repair rows are of commit 1a9f641, from the
tree of commit d29385a.

The rows "top, spill strips" to "top, GRT repair" come from the fifth
pass record. The placements "spill strips" and "fed cells 4 deep" were
trials on the RTL of commit 3505430 with the strips of the record's
first section; the fifth pass's rows are of commit 8287996, its sign-off
row the whole ``signoff run`` (hold at FF; at SS it read -47.0 ps, and
the DRC column holds the deck's markers). The "GRT repair" rows are of
commit 354b29f, on the same tree.

The rows "top, sixth pass" to "top, port buffer" come from the sixth pass
record: the top of commit 18822e7 on the slice abstract over the whole
die, its global route stopped by GRT-0229 in the setup repair, and the
same placement with the buffers kept (commit 577bd02) and with a clock
port buffer (commit 3f09a52, taken out again).

The rows "slice, seventh pass" to "top, west pins" come from the seventh
pass record. The slice is that of a clean checkout of commit a8c328a.
"top, root at pin" is the top of commit a8c328a with the clock root by
the pin (commit 93350bd), "top, reset registers" adds the core reset
registers (commit c7d1952), "top, tree delay" the delay ahead of the
register tree (commit a29234e), whose detailed route and sign-off run
give the row "top, seventh pass" (its DRC column holds the router's last
count), and "top, west pins" the west pins along the band (commit
b3efe1b), judged at its global route only.

The rows "slice, eighth pass" to "top, eighth pass" come from the eighth
pass record. The slice is the seventh pass's routed slice, signed off
again at commit f0af75e. "top, tree on chain" is the top's tree stage at
commit c7fed49, whose clock root left the tree builder's delay chain
ahead of the tree delay, and "top, eighth tree" the same stage at commit
f0af75e (hold after the stage's repair, which stopped with RSZ-0064).
The eighth pass's sign-off row is the whole ``signoff run`` (hold at FF;
the DRC column holds the router's last count, and the cells column the
placed cells that sign-off counts).

The rows "top, regional tree" to "top, ninth pass" come from the ninth
pass record: the top's tree stage with the ungated registers under
regional clock buffers (commit 687402f, hold after the stage's repair at
SS and FF with placement parasitics), and its global route and sign-off
at commit f87c098 (setup and hold met in every mode and corner).

The rows "top, squares A" to "top, squares C" come from the top slew
trials record: the top's tree stage and global route on the ninth pass's
placement with the clock gates cloned again by 60 um squares (commit
96742f2), A with the top's fitted layer capacitance and the
resistance-aware route, B with the fitted capacitance and a slew repair
after the hold repair, C with the repair's repeaters moved off the
slices to their nearest edge. Their setup and hold are the stage
reports' (A and B on the fitted capacitance). None was routed.

The rows "slice, release 1.0" and "top, release 1.0" come from the
release 1.0 pass record: ``make signoff`` from a clean checkout of commit
57ad3e3. The top's global route row is its stage report on the kit's
estimates, and the sign-off rows are the whole ``signoff run`` of each
level (the DRC column holds the router's last count, and the cells
column the targets script's count after the tree without hold delay
cells). Its figures repeat the ninth pass's and the seventh pass's slice
exactly.

The "thirteenth" rows are the top's timing ECO on the twelfth pass's
routed top (commit 5117fd2), from the thirteenth pass record: the ECO
row with setup and hold from the stage's own extraction after its
reroute of every net, and the sign-off row from ``signoff run``. The
"top, second ECO" row is the second ECO stage's run with a reroute of
every net (commit c93c5fd), from its own extraction, and its sign-off
row is ``signoff run`` on that layout, from the fourteenth pass record.
The "top, ECO margin" rows are the same stage with a 35 ps setup margin
(commit 5493b90), from the fourteenth pass record: its own extraction
after the reroute of every net, and ``signoff run``.

The "eleventh" rows are the second layout of the repaired RTL (commit
d45bd69), from the eleventh pass record. The "slice, eleventh ECO" row is
the timing ECO trial on the routed slice, with setup and hold from the
stage's own extraction at SS and FF.

The "tenth" rows are the first layout of the repaired RTL (commit d0713e2),
from the tenth pass record. That pass was stopped in the slice's route
ECO (the DRC column of its row is the count after the ECO's first pass), and its slice outline is the one that the floorplan sized from the
grown cells, over the die-area goal.

# Dangjin-CFM

Dangjin-CFM is the collective fragment matcher of a SmartNIC's collective
offload engine, built in ASAP7 for 850 MHz. Fragments of collective steps
arrive on a 256-bit stream with a 64-bit header. The top (`cfm_top`) hashes
each key to one of four match slices (`cfm_slice`, hardened once and placed
four times). A slice matches the fragment against the steps that firmware
posts, parks early arrivals, sums the operands in FP32 or BF16 and returns
the reduced lines through a register stage under its column. When a step's
last line has left, the top releases the step's dependent sends as 64-bit
descriptors on a credit link. The block has 19 SRAM macros, full scan, and
March C- memory BIST run through an IEEE 1149.1 TAP.

![Top after its second ECO with the 35 ps setup margin (commit 5493b90, the fourteenth pass's layout, SIGNOFF OPEN on the IR tool row; drawn by flow/common/picture.py, the script of make picture-cfm_top, signal metals M2 to M7): the four slices in the northwest, the band under them and the east column](runs/top_fourteenth.png)

## State of main

Main holds release 1.0 (commit 57ad3e3) with the design repairs made
after it: five RTL faults (a cancel that overtook its post in the top's
post path, a waiting post that held back every later post, a cancel that
freed its slot only after a retire, the first register access after
`hresetn`, and table writes under a core reset split across units), the
top's hand-off abstract over the keep-out, and three checks that judged
less than the requirements ask (IR drop fed along every strap at the
average power, `make signoff` that exited 0 on any verdict, and scan
capture with no hold check between `clk` and `hclk`). The design
repairs record in runs/ gives each fault, its test and the test's result
before and after, and the design review rows V1 to V5 and W1 to W8 give
the cases.

**The slice of the repaired design is signed off. The top's sign-off
leaves only its IR tool row open (SIGNOFF OPEN), so the top is not
signed off.** The twelfth pass (runs/twelfth_pass.rst, `make signoff`
on commit 2b9387a) put the slice's timing ECO into the chain, and the
slice gave SIGNOFF PASS with 28 checks; the fourteenth pass ran the
slice's sign-off again on commit 5493b90, on the same layout: SIGNOFF
PASS with 28 checks again (setup +34.9 ps, hold +3.8 ps). The
thirteenth pass (runs/thirteenth_pass.rst) turned the timing ECO on at
the top and left hold -7.1 ps and 9 slew pins at
buffers that the ECO put in. A second ECO stage (7_4_repair) mends them
with placement estimates for the nets it changes and routes every net
again. The fourteenth pass (runs/fourteenth_pass.rst) ran sign-off on
that layout (every check passed but the IR tool row) and found flat timing
short by 7.5 ps on the BIST start into slice 2, which the top meets
against the slice's view; the stage now repairs the top's setup to a
35 ps margin (commit 5493b90). On that layout the top's sign-off gives
SIGNOFF OPEN with 28 checks passed and only the IR tool row open (setup
met, hold +5.1 ps, no slew violation, DRC, LVS, gate level 24 of 24),
flat timing passes in every mode and corner, and `make handoff` passes
(35 views). The IR row reads 2.97% and 3.03% against the top's 1.9%
share because sign-off hangs each slice's current on one node; the
project's own check `make ir-spread` puts it at 1.69% and 1.76%. The
targets still miss the top's own cells against the plan.
Every layout figure in the targets table below is release 1.0's, of the
RTL before the repairs, except the rows that name the eleventh,
twelfth, thirteenth or fourteenth pass or another run.

## Release 1.0

Release 1.0 is commit 57ad3e3. `make signoff` ran once from a clean
checkout of it (the release 1.0 pass record in runs/), and
`signoff run --release` ran at each level on its results. The slice gave
SIGNOFF PASS (28 checks, and 29 with `--release`). The top is **not
signed off**: SIGNOFF OPEN with 27 checks passed and clocks and electrical
open, and SIGNOFF FAIL with `--release`. Flat timing met setup and hold in
every mode and corner and failed on the top's slew pins, and the targets
script missed the top's own cells after the tree. `make handoff` built
and checked 35 views from the same build folder (HANDOFF PASS).

## Targets

Rows marked "release" come from the release run (clean checkout of
commit 57ad3e3, RTL before the repairs). Rows marked "eleventh pass"
come from `make signoff` on commit d45bd69 (runs/eleventh_pass.rst), and
rows marked "twelfth pass" from `make signoff` on commit 2b9387a
(runs/twelfth_pass.rst), and rows marked "thirteenth pass" from the
top's timing ECO and sign-off on commit 5117fd2 and the project checks
on its layout (runs/thirteenth_pass.rst), and rows marked "fourteenth
pass" from the sign-off, project checks and hand-off of the top's
layout with the second ECO's 35 ps setup margin (commit 5493b90) and
the slice's sign-off on the same commit (runs/fourteenth_pass.rst).
Rows marked "main" come from runs with the RTL of main, on commit
c0957eb (the CI run) or the commit named: `signoff run --only` at each
level, `make model`, `make split-reset` and the CI run.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000 | release, sign-off bench | met |
| Bench runs | all pass | top 17 of 17 items, slice 15 of 15 items (each run a list of tests); 30.8 s of simulation at the top | main, CI run | met |
| Line and branch coverage, slice | 90% | 99.4%, 98.6% | main, CI run | met |
| Line and branch coverage, top | 90% | 99.6%, 99.3% | main, CI run | met |
| Mutants caught, slice | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (19 by the top's bench alone) | main, CI run | met |
| Mutants caught, top | 85% of 30, 70% of 20 | 29 of 30 (1 set aside), 18 of 20 (survivors 21, 105 and 107) | main, CI run | met |
| Protocol models | no error | message 1,737,422 states, pipeline 5,532,855 | main, `make model` | met |
| Split core reset during table writes | only the named entry changes | both tables, each unit and each register group of the register block an edge early at every phase: pass (the release fails both tables) | main, `make split-reset` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | eleventh pass | met |
| Slice outline | 190.08 x 135.54 um (die area 25,764 um² at most) | 190.08 x 135.54 um, die area 25,763 um² | eleventh pass | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | twelfth pass; fourteenth pass | met |
| Slice setup and hold, every mode and corner | met | +34.9 ps and +3.8 ps | twelfth pass; fourteenth pass | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, clocks, electrical | pass | all pass (gate level 24 of 24, electrical 25 of 25) | twelfth pass | met |
| Slice detailed route | no violation | 0 after its sixth pass, in 19 minutes; 0 after the timing ECO's reroute, in 32 minutes | eleventh pass; twelfth pass | met |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% | 55,717 and 61,398 | eleventh pass | met |
| Slice scan chains | 8, within 2% | 8 of 2,092 to 2,093 flops | main, CI placement | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.78 x 366.12 um, every channel 12.0 um | main, CI floorplan check | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops | release | met |
| Top global route and detailed route | no overflow, no violation | 0 overflow; 0 violations after 7 passes; each timing ECO's reroute of every net 0 after 8 passes | twelfth pass; thirteenth pass | met |
| Top cells against the corrected plan | 35,500 at placement, 38,400 after the tree, each +5% | release 35,384 and 42,181; eleventh pass 37,528 and 51,070; fourteenth pass 37,528 and 46,466 (10,622 hold delay cells apart) | release; eleventh and fourteenth pass | missed |
| Top setup and hold, every mode and corner | met | setup met (worst register endpoint +37.5 ps at SS); hold +5.1 ps at FF; thirteenth pass hold -7.1 ps at FF on 2 endpoints behind the first ECO's clock buffers | fourteenth pass; thirteenth pass | met |
| Scan capture hold between `clk` and `hclk` | met | sign-off's scan capture mode met hold between the two clocks at every corner after the trees (worst of the mode +5.0 ps at FF); in the thirteenth pass its only misses are the 2 access_data paths within `clk` | eleventh pass; thirteenth pass | met |
| Top slew and clock checks | Liberty, 60 ps clock slew | every port buffered; no pin over its slew limit; clock slew 55.6 ps at most (thirteenth pass: 9 pins over 320 ps on 4 nets that the first ECO buffered) | fourteenth pass | met |
| IR drop, top and over both levels | 3% at 1.25 times sustained FP32 power, fed from the bumps | sign-off 2.97% (VDD) and 3.03% (VSS) against the top's 1.9% share, with each slice's current on one node; `make ir-spread` 1.69% and 1.76% with it spread along the slice's pins; slice 0.386% and 0.44% against its 0.5%; over both levels, the targets script's sum from sign-off's figures 4.19% and 4.34% | fourteenth pass | missed on sign-off's figures; open (tool row) |
| Top equivalence, power, gate-level simulation, DRC, routing, LVS, crossings, abstract, levels | pass | all pass (gate level 24 of 24, DRC 3 of 3, LVS 7 of 7) | fourteenth pass | met |
| Flat timing over both levels | met | met in every mode and corner: the BIST start into slice 2 at +23.1 ps at SS (-7.5 ps on the second ECO's layout without the margin), hold +3.8 ps at FF, no slew violation | fourteenth pass | met |
| SLVT share | 32% at most | slice 12.7%, top 1.3%, overall 10.6% | release | met |
| Final-netlist scan shift and March C- | every chain, 19 macros | slice 8 of 8, top 6 of 6; 19 of 19 macros | fourteenth pass | met |
| Top abstract over the keep-out | no M1 to M7 shape in the 73.44 um square | `make handoff` checked the final abstract on M1 to M7 and passed; the check fails the old abstract (written from the top's placement) | fourteenth pass; main | met |
| Hand-off views | all views from a clean checkout | HANDOFF PASS, 35 views, on release 1.0 from a clean checkout, and on the fourteenth pass's layout from its build folder | release; fourteenth pass | met at release; on main not from a clean checkout |

## Open

- **The top is not signed off**: its sign-off on main's layout
  (fourteenth pass, commit 5493b90) gives SIGNOFF OPEN with only the IR
  tool row open, and it was not signed off at release 1.0 either. The
  slice is (SIGNOFF PASS). No single `make signoff` run from a clean
  checkout has built and judged main's layouts: the slice's layout is
  the twelfth pass's, and the top's came from the twelfth pass's route
  through the ECO stages added since, each run on the one before.
- IR drop (cfm_top:ir, a tool row): sign-off hangs each slice's current
  on one node and reads 2.97%; the project's own check `make ir-spread`,
  with that current spread along the slice's supply pins, read 1.69%
  and 1.76% on the fourteenth pass's layout against the 1.9% share. The
  targets script takes sign-off's figure and misses the 3% over both
  levels.
- The top's own cells: 46,466 after the tree in the fourteenth pass,
  with 10,622 hold delay cells counted apart, against 38,400 + 5%. The
  plan's derivation does not count the repeaters into the slices or the
  port buffers.
- `make handoff` has not run on main's layout from a clean checkout.
- Test weaknesses, listed in the design repairs record and the coverage
  record: the forced register skew of `make split-reset` is stronger
  than the register block's own synchronized reset allows; the case that
  catches top control mutant 92 places its cancel by the clock phase
  measured at the 1.176 ns period, so another `+period_ns` may miss its
  one-edge window; `cancel_races_post` still depends on that phase; the
  end-of-test check cannot see table state that the reference model
  does not hold; the top bench takes about 34 s of the 40 s for all its
  runs; top mutants 21, 105 and 107 and slice mutant 18 survive, argued
  equivalent.
- AHB-Lite: a transfer in the two `hclk` cycles after HRESETn rises is lost
  when HREADY comes from another slave; the integration notes give the
  rule, and the bench does not exercise it.
- Left as they are: the four slice instances could be one generate loop,
  the return, spill and output stages repeat one skid buffer's code, and
  the top's tree stage repeats the placement stage's clone code; the
  second timing ECO repeats the first one's legalization and reroute
  code (moving it into one file sourced by both would change the slice's
  stage inputs), and two cancel cases of the bench repeat a
  twelve-line setup sequence.

signoff/pending lists every open row with its figure and cause.

## Closed

- The five RTL faults found after release 1.0, each with a test that
  fails on the release RTL and passes on main, and both protocol models
  brought to the repaired rules.
- The top's abstract leaves the keep-out open on M1 to M7, and the
  hand-off check fails an abstract that obstructs it.
- `make signoff` fails unless both levels give SIGNOFF PASS and every
  project check passes; each step's log and status stand in
  build/results.
- Sign-off feeds each supply at its bump points and takes power over the
  sustained FP32 window, at both levels.
- Scan capture times `clk` and `hclk` in phase, with hold on the same
  edge between them, and the flow's hold repair sees those paths; the
  eleventh pass's sign-off met hold in that mode at every corner.
- The slice of the repaired design is signed off (twelfth pass, SIGNOFF
  PASS, 28 checks): its timing ECO, with a reroute of every net on its
  guides, is a stage of `make signoff`.
- Top setup is met in every mode and corner (twelfth pass), with the
  top's wire estimates scaled to the extraction and a 25 ps setup
  margin; the top's gate-level check passed 24 of 24 with the fixed
  bench.
- Four test weaknesses of the design repairs: the bench now checks at
  the end of each test that nothing is left in the reference model or
  the block, `ahb_after_reset` places `hresetn` at each `hclk` edge
  across the CMD request's rise and capture, `cancel_slot` sweeps the
  gap from 0 to 8 cycles from the cancel's CMD write, and a directed
  case reaches the branch of a held post dropped while its lookup is in
  flight (top branches 700 of 705). Each was seen to fail on a faulty
  copy of the RTL (design repairs record). Top control mutant 92, whose
  catch had depended on the clock phase, is caught by a case aligned to
  it in every slice (18 of 20 control mutants).
- Flat timing (fourteenth pass): the BIST start into slice 2, which
  the top met against the slice's view and flat timing missed by 7.5
  to 9.5 ps, passes at +23.1 ps once the second ECO repairs the top's
  setup to a 35 ps margin; the pending row flat_timing is removed.
- Top hold and slew (fourteenth pass): the second ECO stage repairs
  the first ECO's misses with placement estimates for the nets it
  changes and routes every net again, and sign-off met hold (+4.9 ps)
  and slew on its layout; the pending rows cfm_top:slack and
  cfm_top:electrical are removed.
- Top routing, LVS, DRC and clock slew pass (thirteenth pass): the timing
  ECO stage writes its database before any extraction, and the top's ECO
  buffers each register clock pin over 70 ps at SS.
- Interface 4.4 gives the release engine's completion records as 9, 8 in
  its queue and the one being issued, and the merge's stop at 6 in the
  queue.
- Both levels' detailed routes end with no violation (eleventh pass): the
  slice's tree has no non-default rule, and the slice repairs setup to a
  15 ps margin at its global route.
- Top ports: every port but the three clocks has a buffer, and the top's
  clock slew fell to one pin over the limit (eleventh pass).
- From release 1.0, still standing for its layout: the slice's sign-off,
  the top's setup and hold, flat timing's setup and hold, and the 12 um
  channels. The eleventh pass also passed, at both levels, route, LVS,
  DRC, equivalence, crossings, the scan chains and March C- on the final
  netlists.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, KLayout, Verilator, Icarus
Verilog, and rumur (Debian package) for `make model`.

## Build, test and hand off

The test command is `make ci`, which `.ci/run` calls. It runs, at both
levels, `signoff run --only lock,design,bench,coverage` and
`--only mutants`, and beside them the slice's flow through placement with
the floorplan and scan check, `signoff run --early` on the placed slice,
the top's synthesis and `signoff run --early` on its netlist, and the
floorplan check on the top's floorplan stage. The function half also
runs `make split-reset`. It passed in 25 min 28 s in a clean clone of
commit 5493b90 with an empty HOME, beside the sign-off runs of the
fourteenth pass (24 min 54 s on commit 6978fee).

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench`, `make mutants` | lock, design, bench and coverage, and the mutation check, at both levels |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make place-LEVEL` | synthesis to placement, each stage saving a database |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `timing-eco-LEVEL`, `repair-eco-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global and detailed route, the timing ECO on the routed database with a reroute of every net, a second ECO on the first one's extraction, with placement estimates for the nets it changes and setup repaired to a margin of its own, then a reroute of every net (the top only), filler and netlist, GDS |
| `make views-LEVEL` | abstract, timing and early timing views, one corner a session |
| `make signoff` | both levels to GDS side by side, `signoff run` on each, then the project's checks; it fails unless both levels give SIGNOFF PASS and every check passes, with each step's log and status in build/results (5 h 59 min on 15 cores in the release pass) |
| `make split-reset` | table writes with the core reset reaching two units on different edges |
| `make bumps-cfm_top` | the bump feed points of the top's grid, checked against signoff/cfm_top_bumps.toml |
| `make handoff` | the hand-off views in build/handoff |
| `make check-floorplan-LEVEL`, `make check-floorplan-stage-cfm_top` | floorplan and scan targets on the placed design, and on the top's floorplan stage |
| `make congestion-LEVEL`, `make picture-LEVEL`, `make map-LEVEL` | congestion report, layout picture, map of the cells after the tree |
| `make four-state`, `make scan-sim-LEVEL`, `make bist-sim` | four-state reset simulation, shift through every chain, March C- through the TAP on the final netlists |
| `make check-sims` | the scan and BIST simulations and the hand-off check, each seen to fail on a broken input |
| `make flat-timing`, `make targets`, `make check-scripts` | flat timing, the targets that sign-off leaves, and both scripts on a generated case |
| `make ir-spread`, `make check-ir-spread` | the top's IR drop with each slice's current spread along its supply pins, and the same run with the pins whole, which must fail |

Here LEVEL is `cfm_slice` or `cfm_top`. A stage is redone when the content
of its inputs changes. `build/` may be a link to a folder elsewhere.

`make handoff` writes into build/handoff, with a MANIFEST of checksums:

| File | Contents |
|---|---|
| cfm_top.gds | the top's layout with the slice's layout merged in |
| cfm_top.lef, cfm_slice.lef | abstracts of the top and of the slice |
| cfm_top.v, cfm_slice.v | final netlists |
| cfm_top_SS.lib, _TT.lib, _FF.lib; cfm_slice_SS.lib, _TT.lib, _FF.lib | timing views, one corner a session |
| cfm_top_SS_early.lib, ..., cfm_slice_FF_early.lib | early views, each output's clock-to-output moved to its shortest path, to be read with `read_liberty -min` for hold |
| cfm_top_SS.spef, ..., cfm_slice_FF.spef | parasitics for each corner (the kit's extraction rules hold one RC corner, so the three are one extraction) |
| sdc/ | constraints of each mode at both levels |
| cfm_top_chains.txt, cfm_slice_chains.txt | chain definitions written from the final netlists |
| cfm_top_tap.txt | the TAP instruction table, from the same source as doc/tap.rst |

None of these is committed. The integration notes (doc/integration.rst)
give the pins, clocks and resets, the test protocol and what rests on the
typical-only SRAM model.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench and reference model |
| model/ | Murphi models of the match protocol and the slice pipeline |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| scripts/ | the project's own checks and hand-off writers |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, TAP table, review, coverage |
| runs/ | table of runs, records of each pass, layout pictures and sign-off figures |
| tests/ | four-state bench, cell models and test inputs that the project writes |

The RTL was frozen at commit 9fbb0eb; the Dangjin-CFM Documents index
(Section 2) lists the fourteen changes made since, each with its reason. runs/runs.rst and the pass records give the history of the
implementation.

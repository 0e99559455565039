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

![Top of the eleventh pass after its detailed route (commit d45bd69, not signed off; drawn by make picture-cfm_top): the four slices in the northwest, the band under them and the east column](runs/top_eleventh.png)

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

**Neither level of the repaired design is signed off.** The eleventh
pass (runs/eleventh_pass.rst) ran `make signoff` on commit d45bd69 and
took both levels to GDS and `signoff run`. Both detailed routes ended
with no violation: the slice's in 19 minutes once its tree had no
non-default rule, where the tenth pass's had ended at 9 after 2 h 48 min.
The slice gave SIGNOFF FAIL on 7 pins over the slew limit by at most
4.8 ps, one scan hop that misses hold by 0.8 ps, and a gate-level run
that failed from one random start on a fault of the bench (fixed in
commit ec5ae1f); setup met by 30.4 ps and every other check passed.
The timing ECO of commit 673c376, which routes the whole slice again on
its guides, cleared the slew and hold misses in a scratch run outside
`make signoff`, and `signoff run` on it with the fixed bench passed every
design check (setup +34.9 ps, hold +3.8 ps, gate level 24 of 24) and
failed only the record check, since it ran without `--record`. The top
failed setup by 63.5 ps on 35 endpoints into the command unit (from a slice's `cfg_ready` over
repeaters as weak as BUFx2 into 37 to 40 fF, and from the register
block's index register into the command key) and on a BIST path into an
SRAM, and failed the same bench run at gate level; hold met by 5.0 ps.
Every layout figure in the targets table below is release 1.0's, of the
RTL before the repairs, except the rows that name the eleventh
pass or another run.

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
come from `make signoff` on commit d45bd69 (runs/eleventh_pass.rst).
Rows marked "main" come from runs with the RTL of main, on commit
b65d473 (the CI run) or the commit named: `signoff run --only` at each
level, `make model`, `make split-reset` and the CI run.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000 | release, sign-off bench | met |
| Bench runs | all pass | top 17 of 17 items, slice 15 of 15 items (each run a list of tests) | main, CI run | met |
| Line and branch coverage, slice | 90% | 99.3%, 98.3% | main, CI run | met |
| Line and branch coverage, top | 90% | 99.6%, 99.1% | main, CI run | met |
| Mutants caught, slice | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (19 by the top's bench alone) | main, CI run | met |
| Mutants caught, top | 85% of 30, 70% of 20 | 29 of 30 (1 set aside), 18 of 20 | main, CI run | met |
| Protocol models | no error | message 1,737,422 states, pipeline 5,532,855 | main, `make model` | met |
| Split core reset during table writes | only the named entry changes | both tables, each unit and each register group of the register block an edge early at every phase: pass (the release fails both tables) | main, `make split-reset` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | eleventh pass | met |
| Slice outline | 190.08 x 135.54 um (die area 25,764 um² at most) | 190.08 x 135.54 um, die area 25,763 um² | eleventh pass | met |
| Slice sign-off | SIGNOFF PASS | release SIGNOFF PASS, 28 checks; eleventh pass SIGNOFF FAIL, 25 passed, slack, electrical and gatesim failed | release; eleventh pass | missed on main |
| Slice setup and hold, every mode and corner | met | release +10.8 ps and +2.6 ps; eleventh pass +30.4 ps and -0.8 ps (one scan hop) | release; eleventh pass | missed on main |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, clocks, electrical | pass | release all pass; eleventh pass all pass but electrical (7 pins over 320 ps at SS, up to 324.8 ps) and gate-level simulation (a bench fault from one random start, fixed in ec5ae1f) | release; eleventh pass | missed on main |
| Slice detailed route | no violation | 0 after its sixth pass, in 19 minutes | eleventh pass | met |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% | 55,717 and 61,398 | eleventh pass | met |
| Slice scan chains | 8, within 2% | 8 of 2,092 to 2,093 flops | main, CI placement | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.78 x 366.12 um, every channel 12.0 um | main, CI floorplan check | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops | release | met |
| Top global route and detailed route | no overflow, no violation | 0 overflow; 0 violations | eleventh pass | met |
| Top cells against the corrected plan | 35,500 at placement, 38,400 after the tree, each +5% | release 35,384 and 42,181; eleventh pass 37,528 and 51,070 | release; eleventh pass | missed |
| Top setup and hold, every mode and corner | met | release met (worst setup 0.0 ps, hold +7.9 ps); eleventh pass setup -63.5 ps on 35 endpoints, hold +5.0 ps | release; eleventh pass | missed on main |
| Scan capture hold between `clk` and `hclk` | met | sign-off's scan capture mode met hold at every corner after the trees (worst of the mode +5.0 ps at FF) | eleventh pass | met |
| Top slew and clock checks | Liberty, 60 ps clock slew | every port buffered; 40 pins over 320 ps at SS, up to 702.7 ps; clock slew 61.7 ps at TT on 1 of 9,451 pins | eleventh pass | missed |
| IR drop, top and over both levels | 3% at 1.25 times sustained FP32 power, fed from the bumps | top 2.96% (VDD) and 3.03% (VSS) against its 1.9% share, at 196.9 mW; the slice passed its own | eleventh pass | missed |
| Top equivalence, power, gate-level simulation, DRC, routing, LVS, crossings, abstract, levels | pass | all pass but gate-level simulation (the bench fault) and levels (the slice's FAIL) | eleventh pass | missed on main |
| Flat timing over both levels | met | setup and hold met; fails on 22 slew pins at SS and 5 at FF | release | missed; not run on main |
| SLVT share | 32% at most | slice 12.7%, top 1.3%, overall 10.6% | release | met |
| Final-netlist scan shift and March C- | every chain, 19 macros | slice 8 of 8, top 6 of 6; 19 of 19 macros | eleventh pass | met |
| Top abstract over the keep-out | no M1 to M7 shape in the 73.44 um square | the hand-off check fails the old abstract and passes the new one, both written from the top's placement | main | met at placement; `make handoff` not run |
| Hand-off views | all views from a clean checkout | HANDOFF PASS, 35 views | release | met; not run on main |

## Open

- **Neither level of the repaired design is signed off**, and the top
  was not signed off at release 1.0 either (runs/eleventh_pass.rst).
- Slice: 7 pins over the 320 ps slew limit at SS by 0.1 to 4.8 ps and one
  scan hop 0.8 ps short of hold at FF (cfm_slice:electrical and
  cfm_slice:slack in signoff/pending). The timing ECO of commit 673c376
  mends them on the routed slice (scratch run in the eleventh pass
  record), but is not yet a stage of `make signoff` (routed_eco), and the
  top has not been laid out against the mended slice.
- The gate-level run that failed from one random start at both levels
  (a bench fault, fixed in commit ec5ae1f) passed at the slice's gate
  level in the ECO scratch run, and has not been rerun at the top.
- Top setup: -63.5 ps on 35 endpoints into the command unit and on the
  BIST enable into the context SRAM (cfm_top:slack). The top's global
  route stage repaired setup to 0.0 ps and ended at -46.6 ps after its
  hold repair, legalization and incremental route, for a cause not yet
  read, and the repeaters on the hops from the slices to the command unit
  are as weak as BUFx2.
- IR drop (cfm_top:ir): the eleventh pass's sign-off read 2.96% at the
  top with the bump feed, against its 1.9% share of the 3% target.
- Top slew (cfm_top:electrical) and clocks (cfm_top:clocks): the
  eleventh pass read 41 pins over 320 ps at SS, up to 702.7 ps, and the
  clock and port checks are in the pass record.
- The top's own cells: 51,070 after the tree in the eleventh pass against
  38,400 + 5%. The plan's derivation does not count the repeaters into
  the slices or the port buffers.
- Flat timing, the targets script and the hand-off views have not run on
  the repaired design.
- Test weaknesses, listed in the design repairs record and the coverage
  record: the forced register skew of `make split-reset` is stronger
  than the register block's own synchronized reset allows;
  `cancel_slot`'s post part caught the release only at a gap of 0 cycles;
  no bus-reset round falls between the request rising and the core
  taking it; one new branch (a held post dropped while its lookup is in
  flight) is uncovered; the bench checks no leftover steps at the end of
  each test; top mutants 21, 105 and 107 and slice mutant 18 survive,
  argued equivalent.
- AHB-Lite: a transfer in the two `hclk` cycles after HRESETn rises is lost
  when HREADY comes from another slave; the integration notes give the
  rule, and the bench does not exercise it.
- Left as they are: the four slice instances could be one generate loop,
  the return, spill and output stages repeat one skid buffer's code, and
  the top's tree stage repeats the placement stage's clone code.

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
runs `make split-reset`. It passed in 26 min 17 s in a clean clone of
commit b65d473 with an empty HOME, beside the eleventh pass's top
sign-off.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench`, `make mutants` | lock, design, bench and coverage, and the mutation check, at both levels |
| `make model` | both Murphi models (outside CI, about 7 minutes) |
| `make place-LEVEL` | synthesis to placement, each stage saving a database |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `timing-eco-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global and detailed route, the timing ECO on the routed database (on at the slice, off at the top), filler and netlist, GDS |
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

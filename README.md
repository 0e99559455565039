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

![Top of release 1.0 after its detailed route (clean checkout of commit 57ad3e3; the picture is the same file as the ninth pass's): the four slices in the northwest, the band under them and the east column; most of what shows is the top's M7 over the slices](runs/top_ninth.png)

## Release 1.0

Release 1.0 is commit 57ad3e3. `make signoff` ran once from a clean
checkout of it with an empty build folder, from 12:13 to 18:12 UTC
(the release 1.0 pass record in runs/), and `signoff run --release` ran at each level
on its results.

- The slice (`cfm_slice`) is signed off: `signoff run` gave SIGNOFF PASS (28 checks), and
  `signoff run --release` gave SIGNOFF PASS (29 checks, the record among them).
- The top (`cfm_top`) is **not signed off**: `signoff run` gave SIGNOFF OPEN (27 checks passed; clocks and electrical open on their pending rows), and
  `signoff run --release` gave SIGNOFF FAIL (28 checks passed; clocks and electrical failed, since nothing may be open). Setup and hold are met in
  every mode and corner; what is open is listed under Open.
- The project's scripts: flat timing met setup and hold in every mode and corner and failed on the top's slew pins alone; the targets script missed 1 of 28 rows (the top's own cells after the tree); the scan hop check, both floorplan checks, the four-state check and the final-netlist scan and BIST simulations passed.
- `make handoff` built and checked the hand-off views from the same
  build folder (a copy of it taken after the top's GDS; HANDOFF PASS, 35 views).

The commits after 57ad3e3 change the documents and records, the top's
tree stage (commit 96742f2, judged at the global route) and the top's
port buffers (commit 022e5f3, judged at placement); neither is in
release 1.0 or has been routed.

## Targets

Every figure comes from the release run (clean checkout of commit
57ad3e3, its sign-off runs and the project's checks that `make signoff`
ran) unless the row names another run: `make model` outside it, and the
fifth pass record for the BIST fault case.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000 | release, sign-off bench | met |
| Bench runs | all pass | top 17 of 17 items, slice 14 of 14 items | release | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | release | met |
| Line and branch coverage, top | 90% | 99.5%, 99.1% | release | met |
| Mutants caught, slice and top | 85% of 30, 70% of 20 | slice 96.7% (29 of 30), 100%; top 96.7% (29 of 30, 1 set aside), 100% | release | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | release | met |
| Slice outline | 190.08 x 135.54 um | 25,763 um² (190.08 x 135.54 um) | release | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` SIGNOFF PASS, 29 checks | release | met |
| Slice setup and hold, every mode and corner | met | +10.8 ps and +2.6 ps | release | met |
| Slice clock slew, port buffers, slew | 60 ps at TT, every port buffered, 320 ps | clocks and electrical pass | release | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass | release | met |
| Slice detailed route | no violation | 0 after its seventh pass (2 h 8 min, twelve threads) | release | met |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% (requirements' 26,000) | 54,801 at placement, 58,451 after the tree without hold delay cells | release (targets script) | met |
| Slice hold delay cells | reported | 2,039 after the global route | release (targets script) | reported |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops; shift and capture pass on the final netlist | release | met |
| Slice mean clock arrival | 340 ps at SS | 291.7 ps mean insertion | release (targets script) | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.78 x 366.12 um, every channel 12.0 um | release (floorplan check) | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops; each synchronizer kept whole | release | met |
| Top global route | no overflow | 0 overflow, 35 M7 columns closed beside the straps | release | met |
| Top detailed route | no violation | 0 after its eighth pass (1 h 17 min, twelve threads) | release | met |
| Top cells against the corrected plan | 35,500 at placement, 38,400 after the tree, each +5% (requirements' 15,000) | 35,384 at placement, 42,181 after the tree (10,514 hold delay cells apart), from the slew repair into the slices | release (targets script) | missed |
| Top mean clock arrival | 850 ps at SS | 494.5 ps mean insertion of the top's registers (506.6 ps over every register) | release (targets script) | met |
| Top setup and hold, every mode and corner | met | met in every mode and corner (worst setup slack 0.0 ps, hold +7.9 ps) | release | met |
| Top slew and clock checks | Liberty, 60 ps clock slew | 22 pins over 320 ps at SS, up to 402.3 ps, and 5 at TT and FF; clock slew up to 144.3 ps at TT (7 of 9,291 pins); 18 ports meet logic without a buffer; port skew met | release | missed |
| Top equivalence, IR drop, power | pass | all pass; 187.1 mW, IR drop 1.52% | release | met |
| Top gate-level simulation, DRC, routing, LVS | pass | all pass (gate-level 24 of 24 items) | release | met |
| Top RTL matching, crossings, abstract, levels | pass | all pass | release | met |
| Flat timing over both levels | met | setup and hold met in every mode and corner (hold +23.1 ps at SS, +4.3 ps at FF); fails on 22 slew pins at SS (up to 410.3 ps) and 5 at FF | release | missed |
| IR drop over both levels | 3% | 2.28% at 1.25 times the sign-off figures | release (targets script) | met |
| SLVT share | 32% at most | slice 12.7%, top 1.3%, overall 10.6% | release (targets script) | met |
| Final-netlist scan shift | every chain | slice 8 of 8, top 6 of 6, shift and capture | release | met |
| March C- through the TAP on the final netlists | 19 macros pass, a fault is named | 19 of 19 pass on the final netlists; with a stuck bit in one of slice 2's buffer macros, MBIST_STATUS names that macro alone (`make bist-sim-fault`, fifth pass) | release; fifth pass | met |
| Hand-off views | all views from a clean checkout | `make handoff`: HANDOFF PASS, 35 views | release (copy of its build folder) | met |

## Open

- **The top is not signed off.** Its sign-off run is SIGNOFF OPEN with 27 checks passed and the clocks and electrical checks open,
  and `signoff run --release` fails on the open rows below.
- Top slew (cfm_top:electrical): 22 pins over the 320 ps limit at SS, up to 402.3 ps (place15686/A), and 5 at TT and FF. The pins fall into three
  classes (the top slew trials record in runs/): wires over a slice on M7
  at 1.5 to 1.7 times the layer's average capacitance, where no repeater
  can stand; north-slice outputs to repeaters that legalization put in the
  west column, over 126 to 197 um of M2 and M3; and hold delay cells at
  the head of long hops. Three trials at the global route did not reduce
  them on estimates. Flat timing meets setup and hold in every mode and
  corner and fails on the same pins.
- Top port buffers (in cfm_top:electrical): 18 ports meet logic with no
  buffer (ahb_hready, ahb_hreadyout, ahb_hsel, ahb_htrans[1], hresetn and
  13 more), because the top's placement did not buffer its ports as the
  slice's does. Commit 022e5f3, after the release, buffers every port but
  the three clocks at placement (898 buffers, setup +105.4 ps there); it
  has not been routed.
- Top clock slew (cfm_top:clocks): 7 of 9,291 clock pins over 60 ps at TT, up to 144.3 ps on u_ingress.e1_header[5]/CLK, on a leaf of the ingress's
  e1 gate clone 3, whose 78 registers spread over 207.7 um. Commit 96742f2,
  after the release, clones such gates again by 60 um squares at the tree
  stage; on the global route's estimates the worst clock pin fell from
  179.3 to 87-96 ps. It has not been routed.
- The top's own cells after the tree, 35,384 at placement, 42,181 after the tree (10,514 hold delay cells apart), from the slew repair into the slices_SHORT against the
  corrected plan's 38,400 + 5%: the repeaters of the wires into the slices
  (2,117 at the tree stage), which the slices' 320 ps input limit calls for,
  are not in the plan's derivation yet.
- No ECO stage on a routed database: the router's pass over a routed
  database makes violations where nothing changed, at both levels
  (routed_eco in signoff/pending).
- AHB-Lite: HREADYOUT is high while HRESETn is low, then low for the two
  `hclk` cycles of the bus reset synchronizer. A transfer whose address
  phase ends in those cycles is lost when the interconnect's HREADY comes
  from another slave. The integration notes give the rule (no transfer in
  the first two cycles after HRESETn rises), and the bench, which ties
  HREADY to HREADYOUT, does not exercise the case.
- Left as they are: the four slice instances in `cfm_top` could be one
  generate loop, and the return, spill and output stages repeat one skid
  buffer's code (the RTL is frozen); the top's tree stage clones clock gates
  with code that repeats the placement stage's (sharing it would change the
  slice's placement stage and rebuild the slice).

signoff/pending lists every open row with its figure and cause.

## Closed

- The slice: every check of its sign-off, with SIGNOFF PASS from a clean
  checkout at release 1.0 and at `--release`.
- The top's setup and hold in every mode and corner, its global route
  without overflow and detailed route without violation, route check,
  LVS, DRC, equivalence, gate-level simulation, RTL matching, crossings,
  the slice abstract, levels, IR drop, power and port skew.
- The row channel at 12 um with the north slices' buses through return
  stages in the band; both floorplan checks judge every channel.
- Scan: 6 top and 8 slice chains, balanced, shifting and capturing on the
  final netlists; March C- on all 19 macros through the TAP; the
  four-state reset check; scan hops.
- The hand-off views, built and checked from the release's build folder.
- HREADYOUT high in bus reset, MBIST_STATUS during a core reset, the
  IDCODE manufacturer parameter, and the surviving mutants
  (doc/coverage.rst).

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
floorplan check on the top's floorplan stage. It took 13 min 30 s in a clean clone of commit 15e544f with an empty HOME beside the release run, and 19 min 33 s for commit 022e5f3 beside its sign-off runs.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench`, `make mutants` | lock, design, bench and coverage, and the mutation check, at both levels |
| `make model` | both Murphi models (outside CI, about 2 minutes) |
| `make place-LEVEL` | synthesis to placement, each stage saving a database |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global and detailed route, filler and netlist, GDS |
| `make views-LEVEL` | abstract, timing and early timing views, one corner a session |
| `make signoff` | both levels to GDS side by side, `signoff run` on each, then the project's checks (5 h 59 min on 15 cores in the release pass) |
| `make handoff` | the hand-off views in build/handoff |
| `make check-floorplan-LEVEL`, `make check-floorplan-stage-cfm_top` | floorplan and scan targets on the placed design, and on the top's floorplan stage |
| `make congestion-LEVEL`, `make picture-LEVEL`, `make map-LEVEL` | congestion report, layout picture, map of the cells after the tree |
| `make timing-eco-LEVEL` | the timing ECO trial on the routed database, outside the chain of stages |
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
(Section 2) lists the eleven top-level changes made since, each with its
reason. runs/runs.rst and the pass records give the history of the
implementation.

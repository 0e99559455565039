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

![Top after its detailed route (ninth pass, commit f87c098): the four slices in the northwest, the band under them and the east column; most of what shows is the top's M7 over the slices](runs/top_ninth.png)

## Status

The slice (`cfm_slice`) is signed off: `signoff run` gave SIGNOFF PASS
(28 checks, the lock among them) on its layout of commit a8c328a, whose
stages up to the GDS are unchanged at the current commit, in the eighth pass at
commit f0af75e (runs/eighth_pass.rst), with the top's RTL of that commit
in its bench. It passed before at commits 1a9f641, 18822e7 and a8c328a.
The top is not signed off, and release 1.0 has not been made: it waits
for a `make signoff` that completes from a clean checkout with both
levels passing. The figures below come from the ninth pass unless a row
names another run.

The RTL was frozen at commit 9fbb0eb. Eleven changes have been made since,
all at the top, each for a failing check or a review finding that its
commit names (the Dangjin-CFM Documents index, Section 2): the return
stages under the slice columns, the output register at the east edge, the
spill register, the registered post offer, the command pending register,
HREADYOUT high in bus reset, the held MBIST fail flags, the IDCODE
manufacturer parameter, the header bits that the merge queue and the
output register no longer store, the core reset's distribution
registers (commit c7d1952) and their assertion by `rst_n` (commit 2f353dd).

The ninth pass (runs/ninth_pass.rst) ran the top from its tree stage to
sign-off in a clone of commit f87c098, on the eighth pass's top placement
and routed slice, whose stages make found current by content; it is not a
clean-checkout pass. The slice's sign-off run gave SIGNOFF PASS again at
that commit. In it:

- The top's ungated registers hang on regional clock buffers (commit
  687402f): at the tree stage one register lies beyond 58.8 ps of the
  mean (470 in the eighth pass), and sign-off finds every port register
  within the port skew limit.
- The slice's views carry the kit's 320 ps slew limit on every input
  (commit e071b09), so the top repairs its wires into the slices. Flat
  timing meets setup and hold in every mode and corner (setup -177.8 ps
  in the eighth pass) and fails only on 22 slew pins at SS and 5 at FF,
  which flat timing now judges (commit 1fae845).
- The global route closes the M7 columns beside the straps that hold no
  legal track (commit f87c098). The detailed route ends with no
  violation, and the route check and LVS pass.
- The top's sign-off run reads setup and hold met in every mode and
  corner. It fails on 22 slew pins up to 402.3 ps at SS and on clock
  slew up to 144.3 ps at TT on 7 pins; slack, routing and LVS fail only
  on their pending rows, which stood during the run and are now removed.
- Scan shift and capture (6 top and 8 slice chains), March C- on 19
  macros, scan hops and both floorplan checks pass. The targets script
  misses the top's own cells after the tree, 42,181 against 38,400 + 5%,
  from the 2,117 buffers of the slew repair into the slices.

The eighth pass (runs/eighth_pass.rst) ran `make signoff` in a clone of
commit f0af75e, with the routed slice's folder of the seventh pass's
clean checkout copied in; make found every slice stage current by the
content of its inputs and wrote only the slice's views again, so it is
not a clean-checkout pass. The top's sign-off run read the checkout of
commit d405453, which adds only a simulation cell model. In it:

- The core reset's distribution registers are asserted by `rst_n`
  (commit 2f353dd), and the top's gate-level bench passes on the final
  netlist (0 of 24 runs in the seventh pass).
- The views stage writes an early view beside each timing view, with
  each output's clock-to-output moved to its shortest path, and the top
  judges hold with it (commit ced80bc). The top's tree and routing read
  the routed slice's views and its measured insertion, 250.8 ps at SS
  against 299.4 ps at its tree stage (commit 45756f2).
- The clock root keeps only the slices' branches ahead of the register
  tree's delay (commit f0af75e); before, the tree builder's delay chain
  to the ungated registers stayed ahead of it too.
- The top's sign-off run reads setup -5.4 ps at SS on one endpoint and
  hold met in every mode and corner (-43.2 and -18.5 ps in the seventh
  pass), and 26 slew pins up to 378.4 ps (294 up to 458.7 ps). Crossings,
  gate-level simulation, equivalence, power and IR pass. The clock check
  fails on 161 port registers over the port skew limit at SS, since the
  tree builder serves the east column's ungated registers over long
  wires, and LVS and the route check fail on one net that the router
  left on a power strap's track (4 violations).
- Scan shift and capture pass on all 6 top chains and all 8 slice
  chains, and March C- on all 19 macros, on the final netlists.

The seventh pass (runs/seventh_pass.rst) built the slice from a clean
checkout of commit a8c328a and the top of commit a29234e in a second
clone on it, with the slice's folder copied in; it is not a
clean-checkout pass of one commit. In it:

- The synchronized core reset reaches the top's units and each slice
  through a register of its own (commit c7d1952), and flat timing no
  longer fails on it (-172.4 ps before). These registers were asserted
  only on a `clk` edge, so the gate-level bench failed (0 of 24 runs).
  Commit 2f353dd asserts them with `rst_n` (see Open).
- The clock tree's root buffer stands by the `clk` pin and the register
  tree hangs behind delay buffers until the north slices meet their
  target (commits 93350bd, a29234e): the slices' clock pins lie within
  12 ps of it (89 ps late before), the clock port's net and the lockup
  latches are off the slew lists, and the clock check has 5 pins over
  60 ps, up to 104.5 ps (21 and 336.0 ps before).
- The top's LVS passes on the slice abstract over the whole die.
- Top sign-off reads setup -43.2 ps at SS (10 endpoints) and hold -13.7
  ps at FF (75 endpoints), 294 slew pins up to 458.7 ps at SS. Every
  setup miss runs from the ingress's first stage in the north of the
  west column to the spill queue in the band, on nets that the global
  route took through the row channel and the east column. With the west
  pins along the band (commit b3efe1b) that class left -8.8 ps at the
  global route; that layout has not been routed.

The fifth pass (runs/fifth_pass.rst) built the top again from synthesis
on the signed-off slice, in build folders where the slice's stages were
copied with their hashes written anew; it is not a clean-checkout pass.
In it:

- The spill queue and the ingress banks stand in strips of the band of
  their own, a strip takes the cells fed only by its stage, and the
  channel under the south slices takes a soft blockage (commit 677026b).
  The top's global route needs 6 overflow passes and 2 minutes (20 and
  24 minutes before), the tree's mean arrival fell from 820.2 to 574.9 ps
  at SS, and the detailed route ends with no violation after pass 7 or 8
  (220 after pass 10 before).
- The setup repair after the global route runs again without the
  threshold swap moves, whose set-up crashed, and hold is repaired there
  too (commit 354b29f).
- The top's RTL check passes: the merge queue and the output register no
  longer store the header bits that are zero in every beat, which
  synthesis had folded into one flop named after another bit
  (commit 6b65bd9).
- Crossings, the slice abstract in the final database and the levels
  check pass; chains keep each synchronizer whole (commits 563ff77,
  59b0816, cceb1c4).
- On that pass's final netlists the scan shift (6 of 6 top chains), March
  C- (19 of 19 macros) and the stuck-bit case pass, and `make handoff`
  wrote its 29 views and passed its check.
- On the layout of commit 354b29f the top's sign-off run reads setup
  -10.9 ps at SS (30 endpoints) and hold -8.4 ps at FF (30 endpoints),
  against -302.3 and -141.7 ps in the fourth pass; slew, the north
  slices' lockup latches' clock slew and two LVS shorts remain (see
  Open).

The sixth pass (runs/sixth_pass.rst) began as a clean-checkout
`make signoff` of commit 18822e7 and stopped at the top's global route.
In it the slice gave SIGNOFF PASS (28 checks) from a clean checkout for
the first time since commit 4427cd2, with the same setup and hold as in
the fourth pass, and its scan shift and the four-state check passed. Two
top variants were judged at the global route.

The earlier clean-checkout pass of commit 4427cd2 (runs/clean_pass.rst)
is the last clean-checkout pass that took both levels through
`signoff run`.

## Targets

The following table gives each target against the measured result, with
the run and the commit of each figure.

Runs: *eighth pass* is the top of commit f0af75e on the seventh pass's routed slice, in the eighth pass record, with the slice's sign-off run on the checkout of commit f0af75e and the top's on d405453; *seventh pass* is the slice from a clean checkout of commit
a8c328a and the top of commit a29234e on it, in the seventh pass record
(its function checks ran on commit c7d1952, and `make ci` passed in a
clean clone of commit a29234e); *bench* is `make ci` in a clean clone of
commit c3b80aa; *fifth pass* is the
top of commit 354b29f in the fifth pass record, with the slice routed at
commit 1a9f641, and *fifth pass, 8287996* the same pass's first top
layout; *fourth pass* is the
pass of the fourth pass record, with the slice routed at commit 1a9f641
(its sign-off run) or at d29385a (marked), and the top at commit
6a78b41; *second pass* is the second clean-checkout pass (commit
8b2c82c); *4427cd2* is the first clean-checkout pass; *b541296* is
`signoff run --only gatesim` at both levels on that commit, with the
top's synthesized netlist and the slice's seventh-pass netlists.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench, `test=workload` | met |
| Bench runs | all pass | 17 of 17 items (top), 14 of 14 (slice) | eighth pass sign-off runs | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | bench; fourth pass | met |
| Line and branch coverage, top | 90% | 99.5%, 99.1% | seventh pass | met |
| Mutants caught, slice and top | 85% of 30, 70% of 20 | slice 96.7%, 100%; top 96.7% (29 of 30), 100% | bench (slice); seventh pass (top) | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | seventh pass | met |
| Slice outline | 190.08 x 135.54 um | 190.08 x 135.54 um | fourth pass | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, at commit f87c098 (layout of a8c328a), as before at 1a9f641, 18822e7, a8c328a and f0af75e | ninth pass; fourth to eighth passes | met |
| Slice setup and hold, every mode and corner | met | +10.8 ps and +2.6 ps at sign-off | seventh pass | met |
| Slice clock slew, port buffers, slew | 60 ps at TT, every port buffered, 320 ps | clocks and electrical pass at sign-off (66 slew pins up to 521.2 ps on the layout of d29385a) | fourth pass | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass | fourth pass | met |
| Slice hold delay cells | reported | 1,810 after the tree, 1,960 after the global route (8,928 in 4427cd2) | second pass | reported |
| Slice detailed route | no violation | 0 after pass 6 | fourth pass | met |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% (requirements' 26,000) | 54,801 at placement, 58,381 after the tree without hold delay cells | second pass | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops; shift and capture pass on the final netlist | bench (`make check-floorplan-cfm_slice`); fourth pass | met |
| Slice mean clock arrival | 340 ps at SS | 250.8 ps on the routed slice (299.4 ps after its tree) | eighth pass (views of the seventh pass's routed slice) | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.784 x 366.12 um, every channel 12.0 um | bench (`make check-floorplan-stage-cfm_top`) | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops, defined in the final netlist; each synchronizer kept whole | eighth pass | met |
| Top global route | no overflow | 0 overflow, 1.6 min, 35 M7 columns closed beside the straps | ninth pass | met |
| Top detailed route | no violation | 0 after 10 passes (1 h 21 min) | ninth pass | met |
| Top cells against the corrected plan | 35,500 at placement, 38,400 after the tree, each +5% (requirements' 15,000) | 35,384 at placement, 42,181 after the tree (10,514 hold delay cells apart; 40,160 in the eighth pass), from the slew repair into the slices | ninth pass (targets script) | missed |
| Top mean clock arrival | 850 ps at SS | 504.7 ps at sign-off; slices' clock pins within 14 ps of their target after the tree | eighth pass | met |
| Top setup and hold, every mode and corner | met | met at sign-off in every mode and corner (-5.4 ps setup in the eighth pass) | ninth pass | met |
| Top slew and clock checks | Liberty, 60 ps clock slew | 22 pins up to 402.3 ps at SS, 5 at TT and FF; clock slew up to 144.3 ps at TT (7 pins); port skew met (161 port registers over it in the eighth pass) | ninth pass | missed |
| Top equivalence, IR drop, power | pass | all pass; 186.2 mW | eighth pass | met |
| Top gate-level simulation | pass | passes on the final netlist (the run failed the check only on its stale pending row, since removed); 0 of 24 in the seventh pass | eighth pass | met |
| Top DRC, routing | pass | both pass (the route check failed on its stale pending row only) | ninth pass | met |
| Top RTL matching, crossings, abstract, levels | pass | all pass | eighth pass | met |
| Top LVS | pass | passes (failed on its stale pending row only) | ninth pass | met |
| Flat timing over both levels | met | setup and hold met in every mode and corner (hold +23.1 ps at SS, +4.3 ps at FF; setup -177.8 ps in the eighth pass); fails on 22 slew pins at SS and 5 at FF | ninth pass | missed |
| IR drop over both levels | 3% | 2.28% at 1.25 times the sign-off figures | seventh pass (targets script) | met |
| SLVT share | 32% at most | slice 12.7%, top 1.5% of cells after the global route | second pass | met |
| Final-netlist scan shift | every chain | slice 8 of 8, top 6 of 6, shift and capture | eighth pass | met |
| March C- through the TAP on the final netlists | 19 macros pass, a fault is named | 19 of 19 pass on the final netlists (eighth pass); with a stuck bit in one of slice 2's buffer macros, MBIST_STATUS names that macro alone (`make bist-sim-fault`, fifth pass) | eighth pass; fifth pass | met |
| Hand-off views | all views from a clean checkout | `make handoff` passed its check with 35 views (the six early views among them) on the eighth pass's layouts, run at commit acdf82c; not from a clean checkout | eighth pass | open |


## Closed since the first clean-checkout pass

- The row channel is 12 um again, with the north slices' buses taken
  through return stages in the band; both floorplan checks judge every
  channel and failed on the old 30.24 um floorplan (runs/top_row_channel.rst).
- The top's six chains balance (12,613 to 12,614 flops), since the stages
  added flops to the top.
- The slice's ports are buffered before placement, its clock gates are
  cloned to their registers, its lockup latches take the nearest register
  leaf, and its chains are joined again by leaf, which took its hold delay
  cells from 8,928 to 1,960 (runs/slice_closure.rst).
- The slice's detailed route ends without violation (0 after pass 6),
  since its routing stages take more capacity off M2 and M3
  (runs/third_pass.rst).
- The slice's slack, clocks and electrical checks: the slice repairs slew
  after its global route, 20% under the limit, and its sign-off run passes
  every check (fourth pass record).
- The top's global route without overflow in 2 minutes and detailed
  route without violation, the RTL check, crossings, the slice abstract in
  the final database and the levels check, and port skew (fifth pass
  record).
- The top's LVS, on the slice abstract that obstructs the slice's whole
  die; the north slices' lockup latches on the slice's clock net and the
  clock root by the `clk` pin, which took the lockup latches and the
  clock port's net off the slew lists; the core reset's own path in flat
  timing (seventh pass record).
- The top's gate-level bench on the final netlist, with the core reset's
  distribution registers asserted by `rst_n`; scan capture on all six
  top chains; flat hold on the slices' outputs, which the top now judges
  on the slice's early views with the routed slice's insertion (eighth
  pass record).
- The top's setup and hold in every mode and corner, its detailed route,
  route check and LVS, port skew, and flat setup and hold (ninth pass,
  commit f87c098).
- HREADYOUT is high in bus reset, MBIST_STATUS during a core reset is
  settled, the IDCODE manufacturer field is a parameter, and the surviving
  mutants have tests or are shown equivalent (doc/coverage.rst).

## Open

- The top's clock slew: 7 of 9,291 clock pins over 60 ps at TT, up to
  144.3 ps on u_ingress.e1_header[5]/CLK (ninth pass); port skew passes.
- 22 pins over the slew limit at SS, up to 402.3 ps (place15686/A), and
  5 at TT and FF; the global route's estimates at 35% under the limit left
  2. Flat timing fails on the same pins and meets setup and hold.
- The top's own cells after the tree, 42,181 against the corrected plan's
  38,400 + 5%: the 2,117 repeaters of the wires into the slices are not in
  the plan yet.
- The routed-database ECO. On the routed slice the timing ECO's detailed
  route reached 1,142,788 violations after 30% of its first pass, and the
  same route with no edit 322, so the router's pass over a routed database
  makes violations where nothing changed; where they arise has not been
  read (fourth pass record).
- AHB-Lite: HREADYOUT is high while HRESETn is low, then low for the two
  `hclk` cycles of the bus reset synchronizer. A transfer whose address
  phase ends in those cycles is lost when the interconnect's HREADY comes
  from another slave. The integration notes give the rule (no transfer in
  the first two cycles after HRESETn rises), and the bench, which ties
  HREADY to HREADYOUT, does not exercise the case.
- Release 1.0 waits for a `make signoff` from a clean checkout with both
  levels passing. `make handoff` built and checked its 35 views from the
  eighth pass's layouts (at commit acdf82c), which do not come from one
  clean checkout; it was not run on the ninth pass.
- Left as they are: the four slice instances in `cfm_top` could be one
  generate loop, and the return, spill and output stages repeat one skid
  buffer's code; the RTL is frozen.

signoff/pending lists every miss with its figure and cause.

## Layout of the repository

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
| runs/ | table of runs, records, layout pictures and sign-off figures |
| tests/ | four-state bench, cell models and test inputs that the project writes |

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, KLayout, Verilator, Icarus
Verilog, and rumur (Debian package) for `make model`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, at both
levels, `signoff run --only lock,design,bench,coverage` and
`--only mutants`, and beside them the slice's flow through placement with
the floorplan and scan check, `signoff run --early` on the placed slice,
the top's synthesis and `signoff run --early` on its netlist, and the
floorplan check on the top's floorplan stage. It took 14 min 33 s in a
clean clone of commit 712645f with an empty HOME, and 14 min 53 s for
commit d405453, each beside the eighth pass's runs.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench`, `make mutants` | lock, design, bench and coverage, and the mutation check, at both levels |
| `make model` | both Murphi models (outside CI, about 2 minutes) |
| `make place-LEVEL` | synthesis to placement, each stage saving a database |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global and detailed route, filler and netlist, GDS |
| `make views-LEVEL` | abstract, timing and early timing views, one corner a session |
| `make signoff` | both levels to GDS side by side, `signoff run` on each, then the project's checks |
| `make handoff` | the hand-off views in build/handoff |
| `make check-floorplan-LEVEL`, `make check-floorplan-stage-cfm_top` | floorplan and scan targets on the placed design, and on the top's floorplan stage |
| `make congestion-LEVEL`, `make picture-LEVEL`, `make map-LEVEL` | congestion report, layout picture, map of the cells after the tree |
| `make timing-eco-LEVEL` | the timing ECO trial on the routed database, outside the chain of stages |
| `make four-state`, `make scan-sim-LEVEL`, `make bist-sim` | four-state reset simulation, shift through every chain, March C- through the TAP on the final netlists |
| `make check-sims` | the scan and BIST simulations and the hand-off check, each seen to fail on a broken input |
| `make flat-timing`, `make targets`, `make check-scripts` | flat timing, the targets that sign-off leaves, and both scripts on a generated case |

Here LEVEL is `cfm_slice` or `cfm_top`. A stage is redone when the content
of its inputs changes. `build/` may be a link to a folder elsewhere.

## Hand-off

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

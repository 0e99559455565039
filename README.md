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

![Top after its global route (fifth pass, commit 354b29f): slices and SRAMs grey, the return, spill, command and output stages, the spill queue and the ingress banks in colour; the route had no overflow](runs/top_fifth.png)

## Status

The slice (`cfm_slice`) is signed off: `signoff run` gave SIGNOFF PASS
(28 checks, the lock among them) on its layout of commit 1a9f641 (the
fourth pass record), again in the fifth pass's build folders beside
the top (fifth pass record), and from a clean checkout of commit 18822e7
in the sixth pass (sixth pass record). The top
is not signed off, and release 1.0 has not been made: it waits for a
`make signoff` that completes from a clean checkout with both levels
passing.

The RTL was frozen at commit 9fbb0eb. Nine changes have been made since,
all at the top, each for a failing check or a review finding that its
commit names (the Dangjin-CFM Documents index, Section 2): the return
stages under the slice columns, the output register at the east edge, the
spill register, the registered post offer, the command pending register,
HREADYOUT high in bus reset, the held MBIST fail flags, the IDCODE
manufacturer parameter and the header bits that the merge queue and the
output register no longer store.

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
top variants were judged at the global route. No top sign-off run came
from it, so the top's figures below are still those of the fifth pass.

The earlier clean-checkout pass of commit 4427cd2 (runs/clean_pass.rst)
is the last clean-checkout pass that took both levels through
`signoff run`.

## Targets

The following table gives each target against the measured result, with
the run and the commit of each figure.

Runs: *bench* is `make ci` in a clean clone of commit c3b80aa (repeated
in a clean clone of commit 3c114fd, which passed); *fifth pass* is the
top of commit 354b29f in the fifth pass record, with the slice routed at
commit 1a9f641, and *fifth pass, 8287996* the same pass's first top
layout; *fourth pass* is the
pass of the fourth pass record, with the slice routed at commit 1a9f641
(its sign-off run) or at d29385a (marked), and the top at commit
6a78b41; *second pass* is the second clean-checkout pass (commit
8b2c82c); *4427cd2* is the first clean-checkout pass.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench, `test=workload` | met |
| Bench runs | all pass | 16 of 16 items (top), 14 of 14 (slice) | bench; fourth pass sign-off runs | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | bench; fourth pass | met |
| Line and branch coverage, top | 90% | 99.5%, 98.9% | bench | met |
| Mutants caught, slice and top | 85% of 30, 70% of 20 | 96.7%, 100% at each level | bench | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | second pass | met |
| Slice outline | 190.08 x 135.54 um | 190.08 x 135.54 um | fourth pass | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fourth pass, commit 1a9f641; sixth pass, clean checkout of 18822e7 | met |
| Slice setup and hold, every mode and corner | met | +10.8 ps and +2.6 ps at sign-off | fourth pass | met |
| Slice clock slew, port buffers, slew | 60 ps at TT, every port buffered, 320 ps | clocks and electrical pass at sign-off (66 slew pins up to 521.2 ps on the layout of d29385a) | fourth pass | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass | fourth pass | met |
| Slice hold delay cells | reported | 1,810 after the tree, 1,960 after the global route (8,928 in 4427cd2) | second pass | reported |
| Slice detailed route | no violation | 0 after pass 6 | fourth pass | met |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% (requirements' 26,000) | 54,801 at placement, 58,381 after the tree without hold delay cells | second pass | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops; shift and capture pass on the final netlist | bench (`make check-floorplan-cfm_slice`); fourth pass | met |
| Slice mean clock arrival | 340 ps at SS | 299 ps after the tree | second pass | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.784 x 366.12 um, every channel 12.0 um | bench (`make check-floorplan-stage-cfm_top`) | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops, defined in the final netlist; each synchronizer kept whole | fifth pass, 8287996 | met |
| Top global route | no overflow | 0 after 6 overflow passes, 2 minutes | fifth pass | met |
| Top detailed route | no violation | 0 after pass 8; the sign-off route check passes | fifth pass | met |
| Top cells against the corrected plan | 35,500 at placement +5% (requirements' 15,000) | 37,807 (41,202 after the tree, 4,746 hold delay cells apart) | fifth pass, 8287996 (targets script) | missed |
| Top mean clock arrival | 850 ps at SS | 574.9 ps after the tree; 560.2 ps at sign-off, skew 187.8 ps | fifth pass, 8287996 | met |
| Top setup and hold, every mode and corner | met | sign-off setup -10.9 ps (SS, 30 endpoints), hold -8.4 ps (FF, 30 endpoints) | fifth pass | missed |
| Top slew and clock checks | Liberty, 60 ps clock slew | 325 pins up to 465.7 ps at SS and 1 capacitance pin; clock slew up to 336.0 ps at TT on the north lockup latches; port skew met | fifth pass | missed |
| Top equivalence, gate-level simulation, IR drop, power | pass | all pass | fifth pass | met |
| Top DRC, routing | pass | DRC deck and route check pass (2 markers at one place on the first layout of the pass) | fifth pass | met |
| Top RTL matching, crossings, abstract | pass | all pass | fifth pass | met |
| Top LVS | pass | 2 shorts in the slices' east edge margins | fifth pass | missed |
| Flat timing over both levels | met | setup -172.4 ps at SS (the core reset synchronizer into slice 3's table flags), hold -82.9 ps at FF; scan_shift met | fifth pass, 8287996 | missed |
| IR drop over both levels | 3% | 2.28% at 1.25 times the sign-off figures | fifth pass, 8287996 (targets script) | met |
| SLVT share | 32% at most | slice 12.7%, top 1.5% of cells after the global route | second pass | met |
| Final-netlist scan shift | every chain | slice 8 of 8, top 6 of 6, shift and capture | fourth pass (slice), fifth pass (top) | met |
| March C- through the TAP on the final netlists | 19 macros pass, a fault is named | 19 of 19 pass on the final netlists of the top and the slice routed at 1a9f641; with a stuck bit in one of slice 2's buffer macros, MBIST_STATUS names that macro alone (`make bist-sim-fault`) | fifth pass | met |
| Hand-off views | all views from a clean checkout | `make handoff` passed its check with 29 views, on the top of commit 354b29f and the slice routed at 1a9f641; not from a clean checkout | fifth pass | open |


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
- HREADYOUT is high in bus reset, MBIST_STATUS during a core reset is
  settled, the IDCODE manufacturer field is a parameter, and the surviving
  mutants have tests or are shown equivalent (doc/coverage.rst).

## Open

- The top's timing, slew and clock slew. Sign-off on the fifth pass's
  layout (commit 354b29f) reads setup -10.9 ps at SS (30 endpoints, the
  worst from out_ready into the output register) and hold -8.4 ps at FF
  (30 endpoints, scan hops into the spill register), 325 pins over the
  slew limit at SS up to 465.7 ps and one over the capacitance limit, and
  clock slew up to 336.0 ps at TT on the north slices' lockup latches,
  which take a register leaf in the band 160 to 175 um away. The repairs
  after the global route hold the clock nets and leave 33 pins over on
  its estimates.
- The top's LVS: two top nets ran on M3 in the 2.16 um between the core
  and the east edge of slices 0 and 1, which the slice abstract left
  open and the slice's own wires use. The abstract now obstructs the
  slice's whole die (commit 18822e7). The sixth pass's top on it routed
  globally without overflow, but no routed top of it has been checked
  (runs/sixth_pass.rst).
- The north slices' lockup latches now take the slice's clock pin net,
  80 um away, in place of a band leaf 160 to 175 um away (commit
  18822e7). They are off the slew list of the sixth pass's global route,
  and the clock check has not run on such a layout. The clock port's own
  net drives the tree's root buffer 122 um away and the slices' repeater
  chains, with up to 361.9 ps of slew on that route. A buffer by the pin
  removed that but made setup, hold and slew worse on the same route, so
  it was taken out again (sixth pass record).
- The setup repair after the top's global route stopped on GRT-0229 (an
  edge count run below zero in the incremental route) at its first move,
  a buffer removal. It now keeps its buffers (commit 577bd02), and the
  route then read setup -27.4 ps and hold +3.2 ps on its estimates.
- Flat timing over both final netlists (fifth pass, commit 8287996):
  setup -172.4 ps at SS from the core reset synchronizer into slice 3's
  table flags, hold -82.9 ps at FF; scan_shift met.
- The routed-database ECO. On the routed slice the timing ECO's detailed
  route reached 1,142,788 violations after 30% of its first pass, and the
  same route with no edit 322, so the router's pass over a routed database
  makes violations where nothing changed; where they arise has not been
  read (fourth pass record).
- The top's own cells miss the corrected plan (37,807 against 35,500 and
  5%), because the strips add buffers that no earlier run measured.
- AHB-Lite: HREADYOUT is high while HRESETn is low, then low for the two
  `hclk` cycles of the bus reset synchronizer. A transfer whose address
  phase ends in those cycles is lost when the interconnect's HREADY comes
  from another slave. The integration notes give the rule (no transfer in
  the first two cycles after HRESETn rises), and the bench, which ties
  HREADY to HREADYOUT, does not exercise the case.
- Release 1.0 waits for a `make signoff` from a clean checkout with both
  levels passing.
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
floorplan check on the top's floorplan stage. It took about 14 minutes
in a clean clone of commit cc311e0 with an empty HOME, beside the fifth
pass's sign-off runs.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench`, `make mutants` | lock, design, bench and coverage, and the mutation check, at both levels |
| `make model` | both Murphi models (outside CI, about 2 minutes) |
| `make place-LEVEL` | synthesis to placement, each stage saving a database |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global and detailed route, filler and netlist, GDS |
| `make views-LEVEL`, `make cts-views-cfm_slice` | abstract and timing views, one corner a session |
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
| cfm_top_SS.spef, ..., cfm_slice_FF.spef | parasitics for each corner (the kit's extraction rules hold one RC corner, so the three are one extraction) |
| sdc/ | constraints of each mode at both levels |
| cfm_top_chains.txt, cfm_slice_chains.txt | chain definitions written from the final netlists |
| cfm_top_tap.txt | the TAP instruction table, from the same source as doc/tap.rst |

None of these is committed. The integration notes (doc/integration.rst)
give the pins, clocks and resets, the test protocol and what rests on the
typical-only SRAM model.

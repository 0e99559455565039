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

![Top after its clock tree: slices and SRAMs grey, the return, spill, command and output stages in colour](runs/top_row_channel.png)

## Status

Nothing is signed off. Release 1.0 has not been made: it waits for a
`make signoff` that completes from a clean checkout.

The RTL was frozen at commit 9fbb0eb. Eight changes have been made since,
all at the top, each for a failing check or a review finding that its
commit names (the Dangjin-CFM Documents index, Section 2): the return
stages under the slice columns, the output register at the east edge, the
spill register, the registered post offer, the command pending register,
HREADYOUT high in bus reset, the held MBIST fail flags and the IDCODE
manufacturer parameter.

The latest pass began as `make signoff` from a fresh clone of commit
1b407e1 (runs/third_pass.rst). In it the slice's detailed route, which
had taken over four hours in the pass before (runs/second_pass.rst), was
traced to its global route, which left 62% of the wire on M2 and M3,
with the busiest tiles at 92% and 98% of their tracks, while M5 and M6 stood nearly empty. The
slice's routing stages now take more capacity off M2 and M3 (commit
d29385a), which left 31% fewer violations after the router's first pass
(29,378 against 42,592) and 4,916 against 8,943 after its second, with
the placement and tree unchanged. The top's detailed route ran beside the
slice's for two passes (62,253 and then 33,474 violations) and was
stopped to give the slice the machine. The slice's route then
ended with no violation after pass 6 (21 after pass 7 in the pass
before), and its filler and GDS stages ran. The flow's own report on its
extraction reads setup +79.6 ps and hold -41.1 ps at FF. No sign-off run, flat timing,
final-netlist simulation or hand-off has run on either level's closure
layout.

The earlier clean-checkout pass of commit 4427cd2 (runs/clean_pass.rst)
is the last one that took both levels through `signoff run`. Its top
figures stand below where this pass has none, marked with that commit.


## Targets

The following table gives each target against the measured result, with
the run and the commit of each figure.

Runs: *bench* is `make ci` in a clean clone of commit c3b80aa; *third pass*
is the pass begun at commit 1b407e1, with the slice routed at commit
d29385a; *second pass*
is the flow's own report in the second clean-checkout pass (commit
8b2c82c, the top's global route at commit 79fb6b2); *4427cd2* is the
first clean-checkout pass, whose sign-off runs are the last at the top.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench, `test=workload` | met |
| Bench runs | all pass | 16 of 16 items (top), 14 of 14 (slice) | bench | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | bench | met |
| Line and branch coverage, top | 90% | 99.5%, 98.9% | bench | met |
| Mutants caught, slice and top | 85% of 30, 70% of 20 | 96.7%, 100% at each level | bench | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | second pass | met |
| Slice outline | 190.08 x 135.54 um | 190.08 x 135.54 um | second pass | met |
| Slice setup and hold, every mode and corner | met | +2.6 ps and +6.9 ps on global-route estimates (third pass); sign-off +8.7 ps and -7.9 ps at FF on 68 scan hops (4427cd2) | third pass; 4427cd2 | open |
| Slice clock slew, port buffers, slew | 60 ps at TT, every port buffered, 320 ps | every port buffered before placement (second pass); sign-off 200.3 ps at 4 lockup latches, 94 ports unbuffered, 11 pins up to 345.2 ps (4427cd2) | second pass; 4427cd2 | open |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass, IR drop 0.36% (4427cd2) | second pass; 4427cd2 | met then, not run on this layout |
| Slice hold delay cells | reported | 1,810 after the tree, 1,960 after the global route (8,928 in 4427cd2) | second pass | reported |
| Slice detailed route | no violation | 0 after pass 6 (21 after pass 7 in the second pass, 0 after pass 8 in 4427cd2); sign-off DRC not run on it | third pass | met by the router's count |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% (requirements' 26,000) | 54,801 at placement, 58,381 after the tree without hold delay cells | second pass | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops | bench (`make check-floorplan-cfm_slice`) | met |
| Slice mean clock arrival | 340 ps at SS | 299 ps after the tree | second pass | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.784 x 366.12 um, every channel 12.0 um | second pass, `make check-floorplan-cfm_top` (35 of 35) | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops | second pass, same check | met |
| Top global route | no overflow | 0 after 15 overflow passes | second pass, third pass | met |
| Top detailed route | no violation | 33,474 after pass 1, stopped (0 after 9 passes in 4427cd2) | third pass | open |
| Top cells against the corrected plan | 35,500 at placement +5% (requirements' 15,000) | 38,644 | second pass | missed |
| Top mean clock arrival | 850 ps at SS | 720.6 ps after the tree | second pass | met |
| Top setup and hold, every mode and corner | met | -315.9 ps and -144.1 ps on global-route estimates, no repair after the tree; sign-off -103.0 ps (func, SS) and -725.2 ps (scan_shift, SS) in 4427cd2 | second pass; 4427cd2 | missed |
| Top slew and clock checks | Liberty, 60 ps clock slew | 356 pins up to 592.3 ps, 5 clock pins up to 168.4 ps, port skew 85.5 ps | 4427cd2 | missed |
| Top DRC, equivalence, gate-level simulation, IR drop, power | pass | all pass, IR drop 1.50%, 179.3 mW | 4427cd2 | met then, not run on this layout |
| Top LVS, RTL matching, crossings, abstract | pass | 2 shorts, 37 unmatched registers, no crossing entries, abstract differs (causes fixed since, see Open) | 4427cd2 | missed |
| Flat timing over both levels | met | setup -176.9 ps, hold -44.6 ps | 4427cd2 | missed |
| IR drop over both levels | 3% | 2.33% | 4427cd2 | met |
| SLVT share | 32% at most | slice 12.7%, top 1.5% of cells after the global route | second pass | met |
| Final-netlist scan shift | every chain | slice 8 of 8, top 6 of 6 | 4427cd2 | met then, not run on this layout |
| March C- through the TAP on the final netlists | 19 macros pass, a fault is named | not run on a clean pass | \- | open |
| Hand-off views from a clean checkout | all views | not run | \- | open |


## Closed since the first clean-checkout pass

- The row channel is 12 um again, with the north slices' buses taken
  through return stages in the band; both floorplan checks judge every
  channel and failed on the old 30.24 um floorplan (runs/top_row_channel.rst).
- The top's six chains balance (12,613 to 12,614 flops), since the stages
  added flops to the top.
- The slice's ports are buffered before placement, its clock gates are
  cloned to their registers, its lockup latches take the nearest register
  leaf, and its chains are joined again by leaf, which took its hold delay
  cells from 8,928 to 1,960 (runs/slice_closure.rst). The sign-off run on
  that layout is still to come.
- The slice's detailed route ends without violation again (0 after
  pass 6, against 21 after pass 7 in the second pass), since its routing
  stages take more capacity off M2 and M3 (runs/third_pass.rst). Its
  sign-off run on that layout is still to come.
- HREADYOUT is high in bus reset, MBIST_STATUS during a core reset is
  settled, the IDCODE manufacturer field is a parameter, and the surviving
  mutants have tests or are shown equivalent (doc/coverage.rst).

## Open

- The top's timing. No repair runs on the top's global-route parasitics:
  the setup repair crashed (signal 11) and then stopped on GRT-0228, and
  the hold repair's incremental route ran for an hour of overflow passes.
  On those parasitics setup reads -315.9 ps and hold -144.1 ps, the worst
  hold on the spill queue's entry 3, whose clock branch arrives 252 ps
  after its neighbour's through the band's congested tracks. The top's
  detailed route left 33,474 violations after two passes in 2 h 19 min
  beside the slice's (the earlier layout's top routed in 54 minutes in
  all), most of them where the band's east end and its top edge under the
  east column ask for more M2 and M3 tracks than there are
  (runs/third_pass.rst). Relieving those tiles is the next step for the
  top's route. Its sign-off run and flat timing of this layout have
  not run, and no repair or ECO has run on a routed top.
- The routed-database ECO. The slice's timing ECO reroute reached 1.2
  million violations in an earlier trial; its cause is not found, and the
  flow's route ECO stage reroutes only nets that the router's report
  names. Replayed up to the incremental global route on the routed slice
  of the third pass, the edits left no stale wire and every routed net
  guided; the ECO's detailed route has not run on it.
- The top's own cells miss the corrected plan (38,644 against 35,500 and
  5%), because the stage strips add buffers that no earlier run measured.
- The LVS shorts of the earlier pass came from top wires in the slice's
  north margin, which the placement-stage abstract did not obstruct. Both
  abstracts now obstruct the whole core (commit 50b10cf), and synthesis
  keeps every register's name (0 unnamed flops in this pass's netlist).
  The top's LVS, RTL, crossings and abstract checks have not run on a
  layout since.
- AHB-Lite: HREADYOUT is high while HRESETn is low, then low for the two
  `hclk` cycles of the bus reset synchronizer. A transfer whose address
  phase ends in those cycles is lost when the interconnect's HREADY comes
  from another slave. The integration notes give the rule (no transfer in
  the first two cycles after HRESETn rises), and the bench, which ties
  HREADY to HREADYOUT, does not exercise the case.
- Release 1.0, the hand-off views from a clean checkout and the BIST
  simulation through the TAP on the final netlists wait for a pass that
  completes.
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
floorplan check on the top's floorplan stage. It took 23 minutes in a
clean clone of commit d29385a with an empty HOME, at a lower priority
beside the third pass's slice detailed route.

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

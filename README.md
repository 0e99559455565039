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

![Top after its global route: slices and SRAMs grey, the return, spill, command and output stages in colour, the global route's first-pass overflow in red](runs/top_strips.png)

## Status

The slice (`cfm_slice`) is signed off: `signoff run` gave SIGNOFF PASS
(28 checks, the lock among them) on its layout of commit 1a9f641 (the
fourth pass record), built by `make` in a continued build folder, not yet
from a clean checkout. The top is not signed off, and release 1.0 has not been made: it waits for a `make signoff` that
completes from a clean checkout with both levels passing.

The RTL was frozen at commit 9fbb0eb. Nine changes have been made since,
all at the top, each for a failing check or a review finding that its
commit names (the Dangjin-CFM Documents index, Section 2): the return
stages under the slice columns, the output register at the east edge, the
spill register, the registered post offer, the command pending register,
HREADYOUT high in bus reset, the held MBIST fail flags, the IDCODE
manufacturer parameter and the header bits that the merge queue and the
output register no longer store.

The fourth pass continued the third pass's build folder, where a stage
runs again only when its inputs' content changed; it is not a
clean-checkout pass. In it:

- The slice's sign-off run on the layout of commit d29385a met setup and
  hold in every mode and corner and failed only on 66 slew pins, the worst
  on the lockup latches at the ends of the chains as they were joined by
  leaf after the tree, which no later stage repaired.
  The slice now repairs slew after its global route, 20% under the limit
  (commit 1a9f641). Routed again, it ended with no violation after pass
  6, and its sign-off run passed every check (setup +10.8 ps, hold
  +2.6 ps).
- The top's stage strips spread each stage evenly by rank, with the two
  return stages of a column in rows of their own (commit 6a78b41). The
  top's detailed route fell from 62,253 to 45,030 violations after
  pass 0 and to 220 after pass 10 (3 h 8 min). Its sign-off run fails
  on timing, slew, clocks, routing, DRC, LVS, RTL matching, crossings
  and the abstract (see Open); the scan shift and BIST simulations and
  `make handoff` passed on its final netlists and views.
- Makes side by side no longer see false input changes (commit 2469fa7);
  that race had rebuilt stages during the pass.

The earlier clean-checkout pass of commit 4427cd2 (runs/clean_pass.rst)
is the last clean-checkout pass that took both levels through
`signoff run`.

## Targets

The following table gives each target against the measured result, with
the run and the commit of each figure.

Runs: *bench* is `make ci` in a clean clone of commit c3b80aa (repeated
in a clean clone of commit 3c114fd, which passed); *fourth pass* is the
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
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fourth pass, commit 1a9f641 | met, not from a clean checkout |
| Slice setup and hold, every mode and corner | met | +10.8 ps and +2.6 ps at sign-off | fourth pass | met |
| Slice clock slew, port buffers, slew | 60 ps at TT, every port buffered, 320 ps | clocks and electrical pass at sign-off (66 slew pins up to 521.2 ps on the layout of d29385a) | fourth pass | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass | fourth pass | met |
| Slice hold delay cells | reported | 1,810 after the tree, 1,960 after the global route (8,928 in 4427cd2) | second pass | reported |
| Slice detailed route | no violation | 0 after pass 6 | fourth pass | met |
| Slice cells against the corrected plan | 55,200 at placement, 59,300 after the tree, each +5% (requirements' 26,000) | 54,801 at placement, 58,381 after the tree without hold delay cells | second pass | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops; shift and capture pass on the final netlist | bench (`make check-floorplan-cfm_slice`); fourth pass | met |
| Slice mean clock arrival | 340 ps at SS | 299 ps after the tree | second pass | met |
| Top outline and channels | 512.78 x 366.12 um, channels 12 um at most | 512.784 x 366.12 um, every channel 12.0 um | bench (`make check-floorplan-stage-cfm_top`) | met |
| Top scan chains | 6, within 2% | 6 of 12,613 to 12,614 flops, defined in the final netlist | fourth pass | met |
| Top global route | no overflow | 0 after 20 overflow passes | fourth pass | met |
| Top detailed route | no violation | 220 after pass 10 | fourth pass | open |
| Top cells against the corrected plan | 35,500 at placement +5% (requirements' 15,000) | 39,691 | fourth pass | missed |
| Top mean clock arrival | 850 ps at SS | 820.2 ps after the tree | fourth pass | met |
| Top setup and hold, every mode and corner | met | sign-off setup -302.3 ps (func, SS), hold -141.7 ps (FF) | fourth pass | missed |
| Top slew and clock checks | Liberty, 60 ps clock slew | 2,555 pins up to 1,378 ps at SS, clock slew up to 315.6 ps at TT, port skew 77.4 ps | fourth pass | missed |
| Top equivalence, gate-level simulation, IR drop, power | pass | all pass | fourth pass | met |
| Top DRC, routing | pass | 27 deck markers in four spacing rules; 220 router violations | fourth pass | missed |
| Top LVS, RTL matching, crossings, abstract | pass | 24 shorts; 4 outputs and 58 undecided registers; 1 crossing unlisted and a chain ending on a synchronizer's first stage; the abstract's M6 obstructions differ | fourth pass | missed |
| Flat timing over both levels | met | setup -176.9 ps, hold -44.6 ps | 4427cd2 | missed, not run since |
| IR drop over both levels | 3% | 2.33% | 4427cd2 | met, not run since |
| SLVT share | 32% at most | slice 12.7%, top 1.5% of cells after the global route | second pass | met |
| Final-netlist scan shift | every chain | slice 8 of 8, top 6 of 6, shift and capture | fourth pass | met |
| March C- through the TAP on the final netlists | 19 macros pass, a fault is named | 19 of 19 pass on the final netlists (the top of 6a78b41 with the slice routed at d29385a); the stuck-bit case was not run in this pass | fourth pass | met, fault case not run |
| Hand-off views | all views from a clean checkout | `make handoff` passed its check with 29 views, on the top of commit 6a78b41 and the slice routed at d29385a; not from a clean checkout | fourth pass | open |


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
- HREADYOUT is high in bus reset, MBIST_STATUS during a core reset is
  settled, the IDCODE manufacturer field is a parameter, and the surviving
  mutants have tests or are shown equivalent (doc/coverage.rst).

## Open

- The top's timing and slew. Sign-off on the fourth pass's layout reads
  setup -302.3 ps at SS (a return stage's skid gate enable, and the
  ingress's e1_data into the spill queue's entries), hold -141.7 ps at FF
  (scan hops from the spill queue's entries into the ingress banks), 2,555
  pins over the slew limit at SS, up to 1,378 ps, clock slew up to
  315.6 ps at TT on the spill queue's entries and port skew up to 77.4 ps.
  The spill queue's entries stand from x 256 to 460 um and up into the
  east column, with their gated clock trees as wide, and their wires cross
  the channel under the east column, where the global route first
  overflowed and where 157 of the router's 220 remaining violations lie.
  Placing the spill queue and the ingress banks in regions of their own,
  and building the top's tree from the floorplan, are the next steps. No
  repair runs on the top's global-route parasitics (the setup repair
  crashed, and the hold repair's incremental route did not end), and no
  ECO on a routed top.
- The top's LVS (24 shorts, among the router's leftover shorts), RTL
  matching (out_header[57:59] and [63], 58 undecided registers), crossings
  (u_command.pending to the AHB-Lite side unlisted, and chain 0 ends on
  the acknowledge synchronizer's first stage) and abstract (the M6
  obstructions of the routing copy of the slice's abstract) fail; each
  stands in signoff/pending.
- The routed-database ECO. On the routed slice the timing ECO's detailed
  route reached 1,142,788 violations after 30% of its first pass, and the
  same route with no edit 322, so the router's pass over a routed database
  makes violations where nothing changed; where they arise has not been
  read (fourth pass record).
- The top's own cells miss the corrected plan (39,691 against 35,500 and
  5%), because the stage strips add buffers that no earlier run measured.
- Flat timing over both levels and the targets script have not run on
  this pass's layouts.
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
floorplan check on the top's floorplan stage. It took 15 minutes in a
clean clone of commit 3c114fd with an empty HOME, at a lower priority
beside the fourth pass's top detailed route.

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

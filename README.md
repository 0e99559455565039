# Dangjin-CFM

Dangjin-CFM is the collective fragment matcher of a SmartNIC's collective
offload engine, built in ASAP7 for 850 MHz. Fragments of collective steps
arrive on a 256-bit stream with a 64-bit header. The top (`cfm_top`) hashes
each key to one of four match slices (`cfm_slice`, hardened once and placed
four times). A slice matches the fragment against the steps that firmware
posts, parks early arrivals, sums the operands in FP32 or BF16 and returns
the reduced lines. When a step's last line has left, the top releases the
step's dependent sends as 64-bit descriptors on a credit link. The block has
19 SRAM macros, full scan, and March C- memory BIST run through an IEEE
1149.1 TAP.

![Routed slice, routing metals only](runs/final_cfm_slice.png)

## Status

Nothing is signed off. The RTL is frozen at commit 9fbb0eb, after the
first full pass asked for its last changes (the merge's output queue and
the registered slice readies of the post path). A later RTL change is
made only for a failing check, which its commit names. One has been
made: the command pending flag into the hclk synchronizer became a
register of its own (commit b3a02ff), for the top's crossings check.

`make signoff` has run end to end from a clean checkout of commit
4427cd2 in 4 h 46 min, on 15 cores (runs/clean_pass.rst). It built both
levels from the RTL to GDS, ran the whole `signoff run` at each level and
ran the project's checks. The slice repeated the first full pass exactly:
routed without violations, SIGNOFF OPEN with 24 checks passed and hold,
clock slew and port buffers open. The top routed without violations and
passed 19 checks, DRC, equivalence, gate-level simulation and IR drop
among them. Its verdict was SIGNOFF FAIL: timing, slew, clock slew and
port skew, two shorts, crossings, RTL matching, the slice's abstract and
the slice's own result are open, the routing row was no longer needed,
and the recorded figures in runs/signoff.csv are the first pass's.

The following table gives each target against the measured result. Unless
the Run column names another, figures come from the clean-checkout pass
at commit 4427cd2 (slice and top `signoff run`, and the project checks
that `make signoff` runs after them).

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench `test=workload` | met |
| Bench runs | all pass | 16 of 16 items (top), 14 of 14 (slice) | both sign-off runs | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | slice sign-off | met |
| Mutants caught, slice | 85% of 30, 70% of 20 | 96.7%, 95.0% | slice sign-off | met |
| Line and branch coverage, top | 90% | 99.5%, 98.9% | top sign-off | met |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7%, 100% | top sign-off | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass, IR drop 0.36% | slice sign-off | met |
| Slice setup, every mode and corner | met | +8.7 ps (func, SS) | slice sign-off | met |
| Slice hold, every mode and corner | met | -7.9 ps (FF), 68 endpoints | slice sign-off | missed |
| Slice clock slew | 60 ps at TT | 200.3 ps at 4 lockup latches | slice sign-off | missed |
| Slice port buffers and slew | every port buffered, 320 ps | 94 ports unbuffered, 11 pins up to 345.2 ps | slice sign-off | missed |
| Slice detailed route | no violation | 0 after pass 8 | slice flow | met |
| Slice scan shift on the final netlist | every chain | 8 of 8 chains of 2,076 to 2,077 flops | `make scan-sim-cfm_slice` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | `make four-state` | met |
| Placed slice cells | 26,000 | 68,238 (53,729 at placement) | slice sign-off | missed |
| Slice utilization | 54% at start | 53.5% at start, 66.9% routed | slice sign-off | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops | `make check-floorplan-cfm_slice` | met |
| Top DRC, equivalence, gate-level simulation, IR drop, power | pass | all pass, IR drop 1.50%, 179.3 mW (164.9 mW in the SRAMs) | top sign-off | met |
| Top LVS and routing | pass | routing clean, 2 shorts between top nets not yet traced | top sign-off | missed |
| Top global and detailed route | no overflow, no violation | 0 overflow, 0 violations after pass 9 | top flow | met |
| Top setup, every mode and corner | met | -103.0 ps (func, SS), out_data -42.1 ps | top sign-off | missed |
| Top hold, every mode and corner | met | -46.0 ps (func, FF), -725.2 ps (scan_shift, SS) | top sign-off | missed |
| Top scan_shift hold with the later constraints | met | -52.7 ps (SS), -92.8 ps (FF), on the first pass's layout | `signoff run --only slack` at 914a670 | missed |
| Top slew and clock checks | Liberty and 60 ps clock slew | 356 pins up to 592.3 ps, 5 clock pins up to 168.4 ps, port skew 85.5 ps | top sign-off | missed |
| Top crossings | every crossing listed | none listed in this run; with the later entries 21 of 22 items pass on the first pass's layout | top sign-off, `--only crossings` at b3a02ff | open |
| Top RTL matching | pass | 37 registers without a partner (one unnamed AHB-Lite register) | top sign-off | missed |
| Placed top cells of its own | 15,000 | 24,849 (32,181 after the tree and global route) | top flow | missed |
| Top scan chains | 6, within 2% | 6 of 11,705 to 12,461 flops (6.5%) | first full pass | missed |
| Scan hop proof on the final netlists | every hop ends at a scan input | 32 hops, 16,613 slice scan enables | `make scan-hops` | met |
| Top scan shift on the final netlists | every chain | 6 of 6 chains | `make scan-sim-cfm_top` | met |
| Flat timing over both levels, every mode, SS and FF | met | setup -176.9 ps (SS), hold -44.6 ps (FF), -725.2 ps (scan_shift, SS, before the later constraints) | `make flat-timing` | missed |
| IR drop over both levels at 1.25 times the workload power | 3% | 2.33% (VDD), 2.32% (VSS) | `make targets` | met |
| SLVT share, each level and overall | 32% at most | slice 10.9%, top 3.4%, overall 10.1% | `make targets` | met |
| Skew and insertion delay | reported | slice 81.4 ps and 322.4 ps, top 253.1 ps and 736.1 ps (clk, SS) | `make targets` | reported |

What is open:

- The slice's hold misses (up to 7.9 ps at FF, all on scan hops), the
  lockup latches' clock slew, and its unbuffered ports, each in
  signoff/pending with its cause. A timing ECO on the routed slice
  (`make timing-eco-cfm_slice`, outside the chain of stages) placed 99
  port buffers, 4 clock buffers and 797 delay cells, but its reroute
  stopped at 1.2 million violations, for a reason not yet found.
- The top's timing after routing: setup misses by up to 103.0 ps into the
  merge's queue entries, hold at FF misses on 454 endpoints, and long
  routed wires over the slices break the slew limit. The hold misses
  follow from gated clock subtrees built far from their registers. No
  repair or ECO has run on the routed top, and the setup repair at its
  global route stopped with a crash and is left out. Flat timing misses
  for the same causes.
- Two shorts at the top, an unnamed AHB-Lite register that keeps the RTL
  check from matching, the record of the top's figures, and a top placed
  again on the routed slice's abstract (the placement-stage abstract
  differs on its implant obstructions).
- The top's crossings: its entries and the registered pending flag are
  in, but no layout of that RTL has run yet.
- Both levels miss their cell targets. Four adder lanes are needed for the
  throughput goal, the 28-entry input queue is about 20,000 cells, and the
  tree and the repairs after placement add 14,509 cells in the slice (8,928
  of them hold delay cells) and about 7,300 at the top.
- The top has fewer own flops (5,290) than the 8,308 that balancing six
  chains of five or six slice chains needs, so its chains are 6.5% apart.

signoff/pending lists every miss with its figure and cause.


## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench and reference model |
| model/ | Murphi models of the match protocol and the slice pipeline |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, TAP table, review, coverage |
| runs/ | table of runs, records, layout pictures and sign-off figures |
| tests/cases/ | test inputs that the project writes |

## Tools

The project needs the installed `signoff` command (sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, KLayout, Verilator, Icarus
Verilog, and rumur (Debian package) for `make model`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, at both
levels, `signoff run --only lock,design,bench,coverage` and
`--only mutants`, and beside them the slice's flow through placement with
the floorplan and scan check, `signoff run --early` on the placed slice,
and the top's synthesis and `signoff run --early` on its netlist. It took
about 19 minutes in a clean clone of commit 914a670, beside other runs on
the same machine.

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
| `make check-floorplan-LEVEL`, `make congestion-LEVEL`, `make picture-LEVEL` | floorplan and scan targets, congestion report, layout picture |
| `make timing-eco-LEVEL` | the timing ECO trial on the routed database, outside the chain of stages |
| `make four-state`, `make scan-sim-LEVEL` | four-state reset simulation, shift through every chain |
| `make flat-timing`, `make targets`, `make check-scripts` | flat timing, the targets that sign-off leaves, and both scripts on a generated case |

Here LEVEL is `cfm_slice` or `cfm_top`. A stage is redone when the content
of its inputs changes. `build/` may be a link to a folder elsewhere.

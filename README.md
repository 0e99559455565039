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
made only for a failing check, which its commit names. The slice is
routed without violations, streamed to GDS and through a whole `signoff
run`, with three checks open (hold, clock slew, port buffers and slew). The top is
routed with one short left, streamed to GDS with the slices merged in,
and through a whole `signoff run` on the routed slice's views. It passed 19
checks, DRC, gate-level simulation and IR drop among them, and failed on
timing, slew, clock slew and port skew, crossings, three shorts, the
equivalence of the slices' scan inputs, the slice's abstract and the
slice's own result.

The following table gives each target against the measured result and the
run that gave it. Slice sign-off figures come from the whole `signoff run`
of the slice at commit cda1bdf (with `--record`), whose layout came from
the flow at commits eba90bb to 6c147dc on the working tree. Top figures
come from the whole `signoff run` of the top at commit bb5fdb9 (with
`--record`), on a layout from the flow at commits 9fbb0eb to bb5fdb9.
runs/signoff.csv holds both runs' recorded figures, and runs/runs.rst and
the records name each run.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench `test=workload` | met |
| Bench runs | all pass | 16 of 16 items (top), 14 of 14 (slice) | `make bench`, slice sign-off | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | slice sign-off | met |
| Mutants caught, slice | 85% of 30, 70% of 20 | 96.7%, 95.0% | slice sign-off | met |
| Line and branch coverage, top | 90% | 99.5%, 98.9% | top sign-off | met |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7%, 100% | top sign-off | met |
| Top DRC, gate-level simulation, IR drop, power | pass | all pass, IR drop 1.50%, 178.8 mW (164.9 mW in the SRAMs) | top sign-off | met |
| Top LVS and routing | pass | 3 shorts (one M6 short to VSS from the router, two not yet traced) | top sign-off | missed |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Slice DRC, LVS, equivalence, gate-level simulation, crossings, IR drop | pass | all pass, IR drop 0.36% | slice sign-off | met |
| Slice setup, every mode and corner | met | +8.7 ps (func, SS) | slice sign-off | met |
| Slice hold, every mode and corner | met | -7.9 ps (FF), 68 endpoints | slice sign-off | missed |
| Slice clock slew | 60 ps at TT | 200.3 ps at 4 lockup latches | slice sign-off | missed |
| Slice port buffers and slew | every port buffered, 320 ps | 94 ports unbuffered, 11 pins up to 345.2 ps | slice sign-off | missed |
| Slice detailed route | no violation | 0 after pass 8 | `make route-cfm_slice` | met |
| Slice scan shift on the final netlist | every chain | 8 of 8 chains of 2,076 to 2,077 flops | `make scan-sim-cfm_slice` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | `make four-state` | met |
| Placed slice cells | 26,000 | 68,238 (53,729 at placement) | slice sign-off | missed |
| Slice utilization | 54% at start | 53.5% at start, 66.9% routed | slice sign-off | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops | `make check-floorplan-cfm_slice` | met |
| Top timing after the clock tree | setup and hold met | setup -1.3 ps, hold +6.6 ps | `make cts-cfm_top` | open |
| Top timing after the global route | setup and hold met | setup -114.5 ps, hold -61.9 ps (estimates) | `make groute-cfm_top` | open |
| Placed top cells of its own | 15,000 | 24,686 (32,125 after the tree and global route) | `make groute-cfm_top` | missed |
| Top scan chains | 6, within 2% | 6 of 11,705 to 12,461 flops (6.5%) | `make place-cfm_top` | missed |
| Top global route | no overflow | 0 after 10 passes | `make groute-cfm_top` | met |
| Top detailed route | no violation | 2 (one M6 short) after pass 10 | `make route-cfm_top` | missed |
| Top setup, every mode and corner | met | -120.0 ps (func, SS), out_data -66.7 ps | top sign-off | missed |
| Top hold, every mode and corner | met | -92.8 ps (func, FF), -690.2 ps (scan_shift) | top sign-off | missed |
| Top slew and clock checks | Liberty and 60 ps clock slew | 437 pins up to 860.3 ps, clock pins up to 217.0 ps | top sign-off | missed |
| Top crossings | every crossing listed | no [[crossing]] entry written | top sign-off | open |
| Scan hop proof on the final netlists | every hop ends at a scan input | 32 hops, 16,613 slice scan enables | `make scan-hops` | met |
| Top scan shift on the final netlists | every chain | 6 of 6 chains of 11,705 to 12,461 flops | `make scan-sim-cfm_top` | met |
| Flat timing over both levels, every mode, SS and FF | met | setup -234.0 ps (SS), hold -92.8 ps (FF), -690.2 ps (scan_shift) | `make flat-timing` | missed |
| IR drop over both levels at 1.25 times the workload power | 3% | 2.33% (VDD), 2.32% (VSS) | `make targets` | met |
| SLVT share, each level and overall | 32% at most | slice 10.9%, top 3.0%, overall 10.0% | `make targets` | met |
| Skew and insertion delay | reported | slice 81.4 ps and 322.4 ps, top 348.3 ps and 705.0 ps (SS) | `make targets` | reported |

What is open:

- The slice's hold misses (up to 7.9 ps at FF, all on scan hops), the
  lockup latches' clock slew, and its unbuffered ports, each in
  signoff/pending with its cause. A hold and buffer ECO on the routed
  slice has not run.
- The top's timing after routing: the wire from the farthest slices to
  the merge misses setup by up to 120.0 ps, hold misses on 635 endpoints
  at FF, and long routed wires break the slew limit. No repair or ECO has
  run on the routed top, and the setup repair at its global route stopped
  with a crash and is left out. Flat timing over both levels misses by
  234.0 ps for the same cause: long unbuffered wires over the slices,
  where the top has no row for a buffer.
- Three shorts at the top (the router's M6 short to VSS and two between
  top nets), the top's [[crossing]] entries, the AHB-Lite slave's state
  register that synthesis re-encodes, and a top placed again on the
  routed slice's abstract.
- `signoff run` cannot name the slices' scan_in pins, which the flow
  stitches after synthesis, under [[inserted]], which takes only the
  top's ports, so its equivalence and RTL checks see them differ. This
  stands in signoff/pending as a 'tool:' row, and `make scan-hops`
  (scripts/scan_hops.py) stands in for it: on the final netlists it
  proves that those pins reach only scan inputs that scan_en at 0
  deselects.
- Both levels miss their cell targets. Four adder lanes are needed for the
  throughput goal, the 28-entry input queue is about 20,000 cells, and the
  tree and the repairs after placement add 14,509 cells in the slice (8,928
  of them hold delay cells) and 7,439 at the top (2,592).
- The top has fewer own flops (5,290) than the 8,308 that balancing six
  chains of five or six slice chains needs, so its chains are 6.5% apart.
- `make signoff` has run stage by stage on the working tree, not end to
  end from a clean checkout: the flow from synthesis to GDS takes about
  five hours at both levels.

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
about 26 minutes in a clean clone of commit 2e66a41, beside other runs on
the same machine.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench`, `make mutants` | lock, design, bench and coverage, and the mutation check, at both levels |
| `make model` | both Murphi models (outside CI, about 2 minutes) |
| `make place-LEVEL` | synthesis to placement, each stage saving a database |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global and detailed route, filler and netlist, GDS |
| `make views-LEVEL`, `make cts-views-cfm_slice` | abstract and timing views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on the slice then the top, then the project's checks |
| `make handoff` | the hand-off views in build/handoff |
| `make check-floorplan-LEVEL`, `make congestion-LEVEL`, `make picture-LEVEL` | floorplan and scan targets, congestion report, layout picture |
| `make four-state`, `make scan-sim-LEVEL` | four-state reset simulation, shift through every chain |
| `make flat-timing`, `make targets`, `make check-scripts` | flat timing, the targets that sign-off leaves, and both scripts on a generated case |

Here LEVEL is `cfm_slice` or `cfm_top`. A stage is redone when the content
of its inputs changes. `build/` may be a link to a folder elsewhere.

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

![Placed slice of the trial netlist](runs/place_cfm_slice.png)

## Status

Nothing is signed off. The RTL, bench, protocol models and constraints
are complete, and both levels are placed within the timing target. The
first full pass is under way: the slice is through its clock tree and a
global route without overflow, and its detailed route had not ended when
these figures were taken. The top is through its clock tree, but its
first global route overflowed over the south slices and did not finish, so
neither level has a GDS or a whole `signoff run` yet.

The following table gives each target against the measured result and the
run that gave it. Bench, coverage and mutant figures come from a CI run of
commit f8ff789 in a clean clone (19 minutes 21 seconds). Flow figures come
from runs of the flow on the working tree at commits a0f0a72 to f2016ce,
whose stages for these figures are unchanged since; runs/runs.rst and the
records name each run.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench `test=workload` | met |
| Bench runs | all pass | 11 of 11 at both levels | `make bench` | met |
| Line and branch coverage, slice | 90% | 99.2%, 97.8% | `make bench` (coverage) | met |
| Line and branch coverage, top | 90% | 99.5%, 98.9% | `make bench` (coverage) | met |
| Mutants caught, slice | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `make mutants` | met |
| Mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `make mutants` | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Synthesized slice cells | 78,000 at most | 54,676 | `signoff --only size` | met |
| Slice WNS at placement, SS | -59 ps or better | +81.4 ps (TNS 0) | `make place-cfm_slice` | met |
| Top WNS at placement, SS | -59 ps or better | -5.3 ps (TNS -5.3 ps) | `make place-cfm_top` | met |
| Placed slice cells | 26,000 | 53,729 (68,238 after the tree) | `make place-cfm_slice`, `make groute-cfm_slice` | missed |
| Placed top cells of its own | 15,000 | 23,374 (30,996 after the tree) | `make place-cfm_top`, `make cts-cfm_top` | missed |
| Slice utilization | 54% at start | 53.5% at start, 59.0% placed, 67% after the tree | `make check-floorplan-cfm_slice` | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops | `make check-floorplan-cfm_slice` | met |
| Top scan chains | 6, within 2% | 6 of 11,618 to 12,461 flops (7%) | `make place-cfm_top` | missed |
| Slice global route | no overflow | no overflow | `make groute-cfm_slice` | met |
| Slice detailed route | no violation | 32,031 after pass 0, 4 after passes 6 and 7, not ended | `make route-cfm_slice` | open |
| Slice timing after the global route | setup and hold met | setup +26.5 ps, hold -5.3 ps (estimates) | `make groute-cfm_slice` | open |
| Top timing after the clock tree | setup and hold met | setup -324.5 ps, hold +7.4 ps | `make cts-cfm_top` | missed |
| Top global route | no overflow | 285,899 tracks with no overflow passes before the M6 change, 43,160 after it in a trial; the 20-pass route did not end in 40 minutes | runs/route_cfm_top.rst | missed |
| Four-state reset simulation | no unknown control output | 744 checks pass | `make four-state` | met |
| Slice scan shift after the tree and global route | every chain | 8 of 8 chains, 2,076 to 2,077 flops each | `make scan-sim-cfm_slice` | met |
| Early constraint checks | pass | slice: placement, exceptions, constrained, sdc; top netlist: exceptions, constrained, sdc | CI | met |
| Detailed route, GDS, DRC, LVS, IR, timing in every mode | pass | not run at either level | `make signoff` | open |

What is open:

- The first full pass. The slice's detailed route, GDS, views and its
  whole sign-off run come next (runs/route_cfm_slice.rst). The top's
  global route overflowed over the south slices because the router also
  closes the layer above a macro's obstruction, so the slice's M6
  obstruction left no M7 over any slice. The top now blocks M6 over the
  slices in its own database and reads the abstract without it, which cut
  a 0-pass route's overflow from 285,899 to 43,160 tracks in a trial. The
  rest is horizontal, from nets laid across the slices, and a 20-pass
  route did not end in 40 minutes (runs/route_cfm_top.rst).
- The top misses setup after its clock tree by 324.5 ps: the scan hops
  from one slice chain's lockup latch to the next chain have half a cycle
  over the top's wire, and `out_ready` reaches the merge's clock gates,
  which sit early on the tree.
- Both levels miss their cell targets. Four adder lanes are needed for the
  throughput goal, the 28-entry input queue is about 20,000 cells, and the
  hold repair after the trees adds 8,832 delay cells in the slice and 3,755
  at the top.
- The top has fewer own flops (4,940) than the 8,308 that balancing six
  chains of five or six slice chains needs, so its chains are 7% apart.
- Flat timing, the targets script, and the scan shift simulation on the
  final netlists of both levels wait for the routed levels. `make check-scripts` shows the
  first two on a generated two-level case.
- The RTL is not frozen yet: the top's clock-gate enable path may still
  call for a change.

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
19 minutes 21 seconds in a clean clone of commit f8ff789.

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

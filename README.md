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

![Placed slice](runs/place_cfm_slice.png)

## Status

This is the trial netlist: RTL, testbench, protocol models, constraints by
mode, and the flow through placement at both levels. Nothing is signed off.
Clock trees, routing, GDS and a whole `signoff run` have not been built, so
every sign-off check beyond lock, design, bench, mutants and the early
constraint checks is open.

The following table gives each target against the measured result and the
run that gave it. Bench, mutant and slice figures come from the CI run of
commit 96c5b4e (the RTL and placement stages are unchanged since). Top
figures come from a clean `make place-cfm_top` on the flow of the last
commit, which CI does not repeat.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench `test=workload` | met |
| Bench runs | all pass | 11 of 11 at both levels | `make bench` | met |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make mutants` | met |
| Mutants caught, slice | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make mutants` | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Synthesized slice cells | 78,000 at most | 54,680 | `make synth-cfm_slice` | met |
| Placed slice cells | 26,000 | 53,902 | `make place-cfm_slice` | missed |
| Placed top cells of its own | 15,000 | 24,795 | `make place-cfm_top` | missed |
| Slice WNS at placement, SS | -59 ps or better | +1.4 ps (TNS 0) | `make place-cfm_slice` | met |
| Top WNS at placement, SS | -59 ps or better | -234.7 ps (TNS -2,035 ps) | `make place-cfm_top` | missed |
| Slice utilization | 54% at start | 53.5% at start, 59.1% placed | `make check-floorplan-cfm_slice` | met |
| SLVT share, slice | 32% at most | 13.3% | `make place-cfm_slice` | met |
| Slice scan chains | 8, within 2% | 8 of 2,076 to 2,077 flops | `make check-floorplan-cfm_slice`, `make scan-sim` | met |
| Top scan chains | 6, within 2% | 6 of 11,617 to 12,460 flops (7%) | `make place-cfm_top` | missed |
| Four-state reset simulation | no unknown control output | 744 checks pass | `make four-state` | met |
| Early constraint checks | pass | slice: lock, placement, exceptions, constrained, sdc pass; top netlist: exceptions, constrained, sdc pass without the slice's arcs | `make early-cfm_slice`, `make early-cfm_top` | met |

What is open:

- The slice is twice its planned size. Four adder lanes (about 3,400 cells
  each) are needed for the throughput goal, and the 28-entry input queue
  alone takes about 20,000 cells (runs/lanes_trial.rst,
  runs/place_cfm_slice.rst).
- The top misses timing. The worst paths run from `rst_n` through the reset
  synchronizer to `in_ready`, `post_ready` and `out_valid` (the forcing gate
  lies far from the west and east ports), and from the merge's round-robin
  pointer to `out_data`/`out_header` and back to the slices' `res_ready`
  (about -176 ps). runs/place_cfm_top.rst gives the paths and the fixes in
  view. Both levels are also congested at placement.
- The top has fewer own flops (4,940) than the 8,300 that balancing six
  chains of five or six slice chains needs, so its chains are 7% apart.
- Clock trees, routing, GDS, IR drop, DRC, LVS, timing in every mode at both
  corners, coverage and gate-level simulation have not been run. The flat
  timing script and the top's scan shift simulation are not written or not
  run.
- `make four-state` elaborates the RTL with Yosys first, because Icarus 13
  cannot compile some slice constructs directly.
- The slice's timing views are estimates from placement, with ideal clocks.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench and reference model |
| model/ | Murphi models of the match protocol and the slice pipeline |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, TAP table, review |
| runs/ | table of runs, records and layout pictures |
| tests/cases/ | test inputs that the project writes |

## Tools

The project needs the installed `signoff` command (sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, and
rumur (Debian package) for `make model`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, at both
levels, `signoff run --only lock,design,bench` and `--only mutants`, and
beside them the slice's flow through placement with the floorplan and scan
check, `signoff run --early` on the placed slice, and the top's synthesis
and `signoff run --early` on its netlist. It took 35 minutes on 10 threads
in a clean clone, against an aim of 20.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench` | lock, design and bench at both levels |
| `make mutants` | mutation check at both levels |
| `make check-floorplan-cfm_slice` | floorplan and scan targets of the placed slice |
| `make congestion-cfm_slice` | global-route congestion report of the placed slice |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make place-cfm_slice`, `make place-cfm_top` | synthesis to placement, each stage saving a database |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-sim SCAN_LEVEL=cfm_slice` | shift through every chain of a placed level |

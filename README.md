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
mode and the flow through placement. Nothing is signed off yet. Clock trees,
routing, GDS and the whole `signoff run` are not built.

The following table gives each target against the measured result, with the
run that gave it. Figures come from commit `COMMIT` unless noted.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Workload throughput | 990 beats/kcycle | 1000.0 | bench `test=workload` | met |
| Bench runs | all pass | 11 of 11 at both levels | `make bench` | met |
| Protocol models | no error | message 594,320 states, pipeline 2,877,672 | `make model` | met |
| Slice cells (placed) | 26,000 | SLICE_CELLS | runs/place_cfm_slice.rst | missed |
| Top cells of its own (placed) | 15,000 | TOP_CELLS | runs/place_cfm_top.rst | TOP_STATE |
| Synthesized slice cells | 78,000 at most | SLICE_SYNTH | `make synth-cfm_slice` | met |
| Slice WNS at placement, SS | -59 ps or better | SLICE_WNS | runs/place_cfm_slice.rst | SLICE_WNS_STATE |
| Top WNS at placement, SS | -59 ps or better | TOP_WNS | runs/place_cfm_top.rst | TOP_WNS_STATE |
| Slice utilization | 54% start | SLICE_UTIL | runs/place_cfm_slice.rst | SLICE_UTIL_STATE |
| Scan chains, slice | 8, within 2% | 8 chains, SLICE_CHAINS | `make scan-sim` | met |
| Four-state reset simulation | no unknown control output | 744 checks pass | `make four-state` | met |
| Mutants | 26 of 30, 14 of 20 | MUTANTS | `signoff --only mutants` | MUT_STATE |

Open: sign-off as a whole (trees, routing, GDS, IR drop, DRC, LVS, timing in
every mode at both corners), coverage, the top's scan chains through the
slices, the flat timing script, and the targets that only a routed design
shows. The slice is more than twice its planned size (see
runs/lanes_trial.rst).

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
levels, `signoff run --only lock,design,bench`, the flow through placement
of the slice, `signoff run --early` on both levels, and the floorplan and
scan check.

| Target | What it does |
|---|---|
| `make ci` | the continuous-integration checks |
| `make bench` | lock, design and bench at both levels |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make place-cfm_slice`, `make place-cfm_top` | synthesis to placement, each stage saving a database |
| `make four-state` | four-state reset simulation in Icarus |
| `make scan-sim SCAN_LEVEL=cfm_slice` | shift through every chain of a placed level |

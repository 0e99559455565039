#!/usr/bin/env bash
# ======================================================================
# scan_shift_sim.sh
# Shift and capture through every scan chain of a level
# ======================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/scan_shift_sim.sh LEVEL [--chains FILE] [--netlist FILE]... [--out DIR]" >&2
  echo "  LEVEL is cfm_slice or cfm_top; the netlists default to the final ones" >&2
  exit 2
}

fail() {
  echo "scan shift: $*" >&2
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ $# -ge 1 ]] || usage
level=$1
shift

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

case $level in
  cfm_slice) expected_chains=8 ;;
  cfm_top)   expected_chains=6 ;;
  *)         usage ;;
esac

chains=build/$level/chain_definitions.txt
netlists=()
work=build/scan_sim/$level
while [[ $# -gt 0 ]]; do
  case $1 in
    --chains)  chains=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --out)     work=$2; shift 2 ;;
    *)         usage ;;
  esac
done

# The top holds the slice as a block, so the slice's netlist joins it
if [[ ${#netlists[@]} -eq 0 ]]; then
  netlists=(build/$level/8_final.v)
  [[ $level == cfm_top ]] && netlists+=(build/cfm_slice/8_final.v)
fi

for tool in verilator python3 yosys timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ -f $chains ]] || fail "no chain definitions $chains"
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || fail "no netlist $netlist"
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Cell models, testbench and vectors
# ----------------------------------------------------------------------

scripts/scan_cell_models.sh "$work" "${netlists[@]}" || fail "cell models incomplete"

generator_status=0
python3 scripts/scan_shift_bench.py --top $level --chains "$chains" --expect $expected_chains \
  --bench "$work/scan_shift_tb.v" --data "$work" "${netlists[@]}" > "$work/bench.log" 2>&1 || generator_status=$?
cat "$work/bench.log"
[[ -f $work/scan_shift_tb.v ]] || fail "no testbench written"

# ----------------------------------------------------------------------
# Verilator build and run
# ----------------------------------------------------------------------

# Two-state simulation: a cell that no reset or load sets starts at a
# random value, and the vectors check only cells whose value follows from
# the loaded state and the inputs.
echo "building with verilator"
timeout ${SCAN_BUILD_SECONDS:-3600} verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$work/obj_dir" -o scan_shift \
  "$work/scan_shift_tb.v" "${netlists[@]}" tests/models/cfm_cell_models.v tests/models/cfm_sram_models.sv \
  "$work/liberty_cells.v" "$work/physical_cells.v" > "$work/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/build.log" || tail -20 "$work/build.log"; fail "verilator could not build the testbench"; }

echo "simulating"
timeout ${SCAN_SIM_SECONDS:-1800} "$work/obj_dir/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "simulation stopped"; }
grep -E '^chain ' "$work/sim.log" || true

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

passed=$(grep -cE '^chain [0-9]+ cells .* PASS$' "$work/sim.log" || true)
failed=$(grep -cE '^chain [0-9]+ cells .* FAIL$' "$work/sim.log" || true)
echo "$level: $passed of $expected_chains chains pass shift and capture"
if [[ $generator_status -ne 0 || $failed -ne 0 || $passed -ne $expected_chains ]]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"

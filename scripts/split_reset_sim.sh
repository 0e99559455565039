#!/usr/bin/env bash
# ======================================================================
# split_reset_sim.sh
# Table writes under a core reset split across units and registers
# ======================================================================

set -euo pipefail

fail() {
  echo "split-reset: $*" >&2
  echo "SPLIT RESET FAIL"
  exit 1
}

usage() {
  echo "usage: scripts/split_reset_sim.sh [--rtl DIR] [--out DIR]" >&2
  echo "  --rtl  take the RTL files of design.json from DIR, such as an export of another commit" >&2
  exit 2
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
rtl_root=.
work=build/checks/split_reset
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl_root=$2; shift 2 ;;
    --out) work=$2; shift 2 ;;
    *)     usage ;;
  esac
done

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
holds=tests/split_reset/cfm_reset_holds.sv
for file in $holds tests/models/cfm_cell_models.v tests/models/cfm_sram_models.sv design.json; do
  [[ -f $file ]] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# The top-level bench of design.json with the reset holds bound into the
# units, which the sign-off bench may not reach
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root")
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
echo "building with verilator"
timeout ${SPLIT_RESET_BUILD_SECONDS:-1800} verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  -Wno-lint -Wno-style --x-assign unique --x-initial unique --top-module cfm_tb --Mdir "$work/obj_dir" -o bench \
  tests/models/cfm_cell_models.v tests/models/cfm_sram_models.sv "${rtl[@]}" "${bench[@]}" $holds \
  > "$work/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/build.log" || tail -20 "$work/build.log"; fail "verilator could not build the bench"; }

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

echo "simulating"
timeout ${SPLIT_RESET_SIM_SECONDS:-600} "$work/obj_dir/bench" +verilator+seed+1 +test=reset_split +period_ns=1.176 \
  > "$work/sim.log" 2>&1 || true
grep -E '^(split core reset|ERROR)' "$work/sim.log" | head -40 || true

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# The SRAM models print their access counts after the bench's verdict
grep -q '^BENCH FAIL' "$work/sim.log" && fail "the bench failed, see $work/sim.log"
grep -q '^BENCH PASS$' "$work/sim.log" || fail "the bench gave no verdict, see $work/sim.log"
echo "SPLIT RESET PASS"

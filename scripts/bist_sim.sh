#!/usr/bin/env bash
# ======================================================================
# bist_sim.sh
# March C- through the TAP on the final netlists
# ======================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/bist_sim.sh [--netlist FILE]... [--fault INSTANCE] [--build DIR] [--out DIR]" >&2
  echo "  the netlists default to the final top and slice netlists; --fault puts a stuck bit" >&2
  echo "  into the SRAM model of INSTANCE (for example u_slice_2/g_half[1].u_collar.g_wide.u_sram.u_macro);" >&2
  echo "  --build takes the bench that an earlier run built in DIR, where it was built from the same files" >&2
  exit 2
}

fail() {
  echo "bist: $*" >&2
  echo "BIST FAIL"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

netlists=()
fault=""
built=""
work=build/bist_sim
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlists+=("$2"); shift 2 ;;
    --fault)   fault=$2; shift 2 ;;
    --build)   built=$2; shift 2 ;;
    --out)     work=$2; shift 2 ;;
    *)         usage ;;
  esac
done
if [[ ${#netlists[@]} -eq 0 ]]; then
  netlists=(build/cfm_top/8_final.v build/cfm_slice/8_final.v)
fi
if [[ -n $built && $(realpath -m "$built") == $(realpath -m "$work") ]]; then
  fail "--build and --out name one folder"
fi

for tool in verilator python3 yosys timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || fail "no netlist $netlist"
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Models, includes and build
# ----------------------------------------------------------------------

# The bench is built for the netlists' content, so that a run with another
# fault can take a finished build
sources=(tests/bist/cfm_bist_tb.sv tests/models/cfm_cell_models.v tests/models/cfm_sram_models.sv
         doc/tap_table.toml scripts/bist_bench.py scripts/scan_cell_models.sh "${netlists[@]}")
cat "${sources[@]}" | sha256sum > "$work/sources.sha"
if [[ -n $built && -x $built/obj_dir/cfm_bist ]] && cmp -s "$built/sources.sha" "$work/sources.sha"; then
  echo "taking the bench built in $built"
  binary=$built/obj_dir/cfm_bist
else
  scripts/scan_cell_models.sh "$work" "${netlists[@]}" || fail "cell models incomplete"
  python3 scripts/bist_bench.py --ports "$work/cfm_top_ports.vh" --tap "$work/tap_table.vh" "${netlists[@]}" \
    || fail "no bench includes"

  echo "building with verilator"
  timeout ${BIST_BUILD_SECONDS:-3600} verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module cfm_bist_tb --Mdir "$work/obj_dir" -o cfm_bist \
    -I"$work" tests/bist/cfm_bist_tb.sv "${netlists[@]}" tests/models/cfm_cell_models.v \
    tests/models/cfm_sram_models.sv "$work/liberty_cells.v" "$work/physical_cells.v" > "$work/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$work/build.log" || tail -20 "$work/build.log"; fail "verilator could not build the bench"; }
  binary=$work/obj_dir/cfm_bist
fi

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

# Two-state simulation: every register starts at a random value, and the
# resets and the run must set all that the status depends on
options=(+verilator+rand+reset+2 +verilator+seed+1)
if [[ -n $fault ]]; then
  options+=("+sram_fault=$fault")
  echo "simulating with a stuck bit in $fault"
else
  echo "simulating"
fi
timeout ${BIST_SIM_SECONDS:-1800} "$binary" "${options[@]}" > "$work/sim.log" 2>&1 \
  || { tail -20 "$work/sim.log"; fail "simulation stopped"; }
grep -E '^(MBIST_STATUS|BIST bench|sram model: .* stuck)' "$work/sim.log" || true

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# Every macro must have run the whole March C- (10 operations a word)
macros=$(grep -c '^sram model: .* accesses ' "$work/sim.log" || true)
short=$(awk '/^sram model: .* accesses / && $NF < 2560' "$work/sim.log" | wc -l)
echo "$macros macro models, $short with fewer than 2,560 accesses"
[[ $macros -eq 19 && $short -eq 0 ]] || fail "not every macro ran March C-"

if [[ -n $fault ]]; then
  stuck=$(grep -c '^sram model: .* stuck at' "$work/sim.log" || true)
  [[ $stuck -eq 1 ]] || fail "$stuck macro models match $fault, one expected"
fi
grep -q '^BIST PASS$' "$work/sim.log" || { echo "BIST FAIL"; exit 1; }
echo "BIST PASS"

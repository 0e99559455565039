#!/usr/bin/env bash
# ======================================================================
# scan_shift_sim.sh
# Shift simulation through every scan chain of a level
# ======================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/scan_shift_sim.sh LEVEL [--odb FILE] [--chains FILE] [--netlist FILE] [--out DIR]" >&2
  echo "  LEVEL is cfm_slice or cfm_top" >&2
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
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7

case $level in
  cfm_slice) expected_chains=8 ;;
  cfm_top)   expected_chains=6 ;;
  *)         usage ;;
esac

odb=""
chains=build/$level/$level.chains
netlist=""
work=build/scan_sim/$level
while [[ $# -gt 0 ]]; do
  case $1 in
    --odb)     odb=$2; shift 2 ;;
    --chains)  chains=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out)     work=$2; shift 2 ;;
    *)         usage ;;
  esac
done

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# Latest stage database of a level
latest_odb() {
  ls build/$1/[0-9]*_*.odb 2> /dev/null | sort -V | tail -1
}

[[ -f $chains ]] || fail "no chain file $chains"
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Netlists from the databases
# ----------------------------------------------------------------------

write_netlist() {
  local database=$1
  local target=$2
  [[ -f $database ]] || fail "no database $database"
  cat > "$work/write_$(basename "$target" .v).tcl" << EOF
read_db $database
write_verilog $target
EOF
  echo "netlist $target from $database"
  openroad -exit -no_init -threads 2 "$work/write_$(basename "$target" .v).tcl" \
    > "$work/write_$(basename "$target" .v).log" 2>&1 || fail "openroad could not write $target"
  [[ -s $target ]] || fail "openroad wrote no $target"
}

netlists=()
if [[ -n $netlist ]]; then
  [[ -f $netlist ]] || fail "no netlist $netlist"
  netlists+=("$netlist")
else
  [[ -n $odb ]] || odb=$(latest_odb $level)
  [[ -n $odb ]] || fail "no database under build/$level"

  # The chains are stitched in the stage that writes the chain file, so an
  # older database has none of them
  [[ $odb -nt $chains ]] || fail "$odb is older than $chains, so it holds no stitched chains"
  write_netlist "$odb" "$work/$level.v"
  netlists+=("$work/$level.v")
fi

# The top holds the slice as a macro, so the slice netlist joins it
if [[ $level == cfm_top ]]; then
  slice_odb=$(latest_odb cfm_slice)
  [[ -n $slice_odb ]] || fail "no slice database under build/cfm_slice"
  [[ $slice_odb -nt build/cfm_slice/cfm_slice.chains ]] || fail "$slice_odb holds no stitched chains"
  write_netlist "$slice_odb" "$work/cfm_slice.v"
  netlists+=("$work/cfm_slice.v")
fi

# ----------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------

scripts/scan_cell_models.sh "$work" "${netlists[@]}" || fail "cell models incomplete"
own_models=tests/models/cfm_cell_models.v

# ----------------------------------------------------------------------
# Testbench and run
# ----------------------------------------------------------------------

generator_status=0
python3 scripts/scan_shift_bench.py --top $level --chains "$chains" --expect $expected_chains \
  --bench "$work/scan_shift_tb.v" "${netlists[@]}" > "$work/trace.log" 2>&1 || generator_status=$?
cat "$work/trace.log"
[[ -f $work/scan_shift_tb.v ]] || fail "no testbench written"

echo "compiling with iverilog"
timeout 600 iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.v" "${netlists[@]}" "$own_models" "$work/liberty_cells.v" "$work/physical_cells.v" \
  "$work/fakeram_256x64.v" "$work/fakeram_256x128.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "iverilog could not build the testbench"; }

echo "simulating"
timeout ${SCAN_SIM_SECONDS:-600} vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "simulation stopped"; }
grep -E '^chain ' "$work/sim.log" || true

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

passed=$(grep -cE '^chain [0-9]+ flops .* PASS$' "$work/sim.log" || true)
failed=$(grep -cE '^chain [0-9]+ flops .* FAIL$' "$work/sim.log" || true)
listed=$(grep -cE '^chain [0-9]+ ' "$chains" || true)
echo "$level: $passed of $listed chains pass, $expected_chains expected"
if [[ $generator_status -ne 0 || $failed -ne 0 || $passed -ne $expected_chains || $listed -ne $expected_chains ]]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"

#!/usr/bin/env bash
# ======================================================================
# four_state_sim.sh
# Icarus reset check of cfm_top control outputs
# ======================================================================

set -euo pipefail

usage() {
  echo "usage: scripts/four_state_sim.sh [--elaborate] [--netlist FILE]... [--replace FILE=COPY]... [--out DIR]" >&2
  echo "  --elaborate  simulate the RTL as yosys elaborates it, written as Verilog" >&2
  echo "  --netlist    simulate netlists instead of the RTL of design.json, or with" >&2
  echo "               --elaborate in place of the RTL of the modules they hold" >&2
  echo "  --replace    take COPY in place of the design file FILE" >&2
  exit 2
}

fail() {
  echo "four-state: $*" >&2
  echo "FOUR-STATE FAIL"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7

netlists=()
replacements=()
elaborate=0
work=build/checks/four_state
while [[ $# -gt 0 ]]; do
  case $1 in
    --elaborate) elaborate=1; shift ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --out)     work=$2; shift 2 ;;
    *)         usage ;;
  esac
done

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

bench=tests/four_state/cfm_four_state_tb.v
own_models=tests/models/cfm_cell_models.v
for file in $bench $own_models design.json; do
  [[ -f $file ]] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------

# RTL files of design.json, in order, with any replacement
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  [[ -f $copy ]] || fail "no $copy"
  found=0
  for i in "${!rtl[@]}"; do
    if [[ ${rtl[$i]} == "$original" ]]; then
      rtl[$i]=$copy
      found=1
    fi
  done
  [[ $found -eq 1 ]] || fail "$original is not a design file"
  echo "design file $original replaced by $copy"
done
for file in "${rtl[@]}"; do
  [[ -f $file ]] || fail "no design file $file"
done

# Icarus cannot elaborate every SystemVerilog construct of the RTL, so
# this mode lets yosys elaborate it and simulates the result. Its muxes
# spread an unknown select where an RTL if statement would take the else
# branch, so it is the more pessimistic of the two.
if [[ $elaborate -eq 1 ]]; then
  command -v yosys > /dev/null || fail "yosys is not on PATH"
  blackboxes=""
  for netlist in "${netlists[@]}"; do
    [[ -f $netlist ]] || fail "no netlist $netlist"
    for module in $(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]*\).*/\1/p' "$netlist"); do
      blackboxes+=" --blackboxed-module $module"
    done
  done
  yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib;
    read_verilog -lib $own_models;
    read_slang ${rtl[*]} --top cfm_top $blackboxes;
    hierarchy -top cfm_top;
    proc;
    bwmuxmap;
    opt_clean;
    write_verilog -noattr $work/cfm_top_elaborated.v" > /dev/null 2>&1 \
    || { tail -20 "$work/elaborate.log"; fail "yosys could not elaborate the RTL"; }
  # The front end passes the genvars of a black-boxed module on as
  # parameters of its instances, which the netlist module does not have
  if [[ -n $blackboxes ]]; then
    python3 - "$work/cfm_top_elaborated.v" $blackboxes << 'EOF' || fail "could not clean the elaborated top"
import re
import sys

path, *words = sys.argv[1:]
text = open(path).read()
for module in [word for word in words if word != "--blackboxed-module"]:
    text = re.sub(r"^(\s*" + re.escape(module) + r"\s*)#\(.*?\)\s*(?=[\\\w])", r"\1", text, flags=re.M | re.S)
open(path, "w").write(text)
EOF
    echo "netlists in place of RTL: ${netlists[*]}"
  fi
  netlists=("$work/cfm_top_elaborated.v" "${netlists[@]}")
  echo "RTL: ${#rtl[@]} files of design.json, elaborated by yosys"
fi

# The kit's fakeram Verilog has edge-sensitive specify paths that Icarus
# rejects, so its specify block is dropped in a scratch copy.
for macro in fakeram_256x64 fakeram_256x128; do
  [[ -f $platform/verilog/$macro.v ]] || fail "no $platform/verilog/$macro.v"
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$platform/verilog/$macro.v" > "$work/$macro.v"
done

sources=()
if [[ ${#netlists[@]} -gt 0 ]]; then
  for netlist in "${netlists[@]}"; do
    [[ -f $netlist ]] || fail "no netlist $netlist"
  done
  scripts/scan_cell_models.sh "$work" "${netlists[@]}" || fail "cell models incomplete"
  sources=("${netlists[@]}" "$work/liberty_cells.v" "$work/physical_cells.v")
  [[ $elaborate -eq 1 ]] || echo "netlists: ${netlists[*]}"
else
  sources=("${rtl[@]}")
  echo "RTL: ${#rtl[@]} files of design.json"
fi

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

timeout 600 iverilog -g2012 -o "$work/four_state.vvp" -s cfm_four_state_tb \
  "${sources[@]}" "$work/fakeram_256x64.v" "$work/fakeram_256x128.v" "$own_models" $bench \
  > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$work/compile.log" | tail -20; fail "iverilog could not build the testbench"; }

timeout 300 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; fail "simulation stopped"; }
grep -E '^(FAIL|four-state)' "$work/sim.log" || true

if [[ $(tail -n 2 "$work/sim.log" | grep -c '^FOUR-STATE PASS$') -eq 1 ]] && ! grep -q '^FAIL' "$work/sim.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
echo "FOUR-STATE FAIL"
exit 1

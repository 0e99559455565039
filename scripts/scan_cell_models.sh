#!/usr/bin/env bash
# ======================================================================
# scan_cell_models.sh
# Simulation models of kit cells for netlists
# ======================================================================

set -euo pipefail

[[ $# -ge 2 ]] || { echo "usage: scripts/scan_cell_models.sh DIR NETLIST..." >&2; exit 2; }
work=$1
shift

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
own_models=$root/tests/models/cfm_cell_models.v
sram_models=$root/tests/models/cfm_sram_models.sv
mkdir -p "$work"

for tool in yosys python3; do
  command -v $tool > /dev/null || { echo "$tool is not on PATH" >&2; exit 1; }
done
for file in $own_models $sram_models; do
  [[ -f $file ]] || { echo "no $file" >&2; exit 1; }
done

# ----------------------------------------------------------------------
# Standard cells from Liberty
# ----------------------------------------------------------------------

# Clock gates and reset flops come from the project's own models, because
# Liberty gives the clock gate only as a state table.
own_cells=$(sed -n 's/^`CFM_[A-Z]*(\([A-Za-z0-9_]*\))$/\1/p' "$own_models" | tr '\n' ' ')

commands=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    library=$platform/lib/NLDM/asap7sc7p5t_$group
    [[ -f $library ]] || { echo "no Liberty file $library" >&2; exit 1; }
    commands+=("read_liberty -ignore_miss_func $library;")
  done
done
yosys -q -p "${commands[*]} delete $own_cells; write_verilog -noattr $work/liberty_cells.v" \
  > "$work/liberty_cells.log" 2>&1 || { echo "yosys could not read the Liberty files" >&2; exit 1; }

# ----------------------------------------------------------------------
# Physical cells and missing models
# ----------------------------------------------------------------------

# Taps, fillers and decaps have no pins and get empty modules
python3 - "$work/physical_cells.v" "$work/liberty_cells.v" "$own_models" "$sram_models" "$@" << 'EOF'
import re
import sys

target, models, own, sram, *netlists = sys.argv[1:]
defined = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
defined |= set(re.findall(r"`CFM_\w+\((\w+)\)", open(own).read()))
text = "".join(open(path).read() for path in netlists)
defined |= set(re.findall(r"^module\s+(\w+)", text, re.M))
defined |= set(re.findall(r"`CFM_SRAM\((\w+),", open(sram).read()))

empty = set()
missing = set()
for master, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(([^;]*)\)\s*;", text, re.M):
    if master not in defined:
        (missing if pins.strip() else empty).add(master)

with open(target, "w") as handle:
    for master in sorted(empty - missing):
        handle.write(f"module {master};\nendmodule\n")
if missing:
    sys.exit("no model for " + " ".join(sorted(missing)))
EOF

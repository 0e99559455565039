#!/usr/bin/env python3
# ======================================================================
# bist_bench.py
# Port and TAP includes of the final-netlist BIST bench
# ======================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Design, read_library, read_netlist
from scan_shift_bench import port_declarations
from tap_table import read_table, register_fields, verilog_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="cfm_top")
    parser.add_argument("--table", default="doc/tap_table.toml")
    parser.add_argument("--ports", required=True, help="include with the port signals and the instance")
    parser.add_argument("--tap", required=True, help="include with the TAP codes and status bits")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    design = Design(read_netlist(arguments.netlists), arguments.top, read_library())

    # Every status bit must name an SRAM macro of the netlist, and every
    # macro of the netlist a status bit
    errors = []
    named = []
    for field in register_fields(table, "MBIST_STATUS"):
        if "macro" not in field:
            continue
        named.append(field["macro"])
        entry = design.instances.get(field["macro"])
        if entry is None:
            errors.append(f"status bit {field['bits']}: no instance {field['macro']} in the netlist")
        elif not entry[0].startswith("fakeram_"):
            errors.append(f"status bit {field['bits']}: {field['macro']} is a {entry[0]}, not an SRAM macro")
    macros = sorted(name for name, (master, pins) in design.instances.items() if master.startswith("fakeram_"))
    for name in macros:
        if name not in named:
            errors.append(f"macro {name} has no status bit")
    for error in errors:
        print(f"bist bench: {error}")
    if errors:
        return 1
    print(f"bist bench: {len(macros)} macros, each with its status bit")

    declarations = port_declarations(design)
    lines = ["// Written by scripts/bist_bench.py from the netlist's ports"]
    for name, (direction, width) in sorted(declarations.items()):
        kind = "reg " if direction == "input" else "wire"
        range_text = f"[{width - 1}:0]" if width else ""
        lines.append(f"{kind} {range_text:10} {name};")
    lines.append(f"{arguments.top} dut (")
    lines.append(",\n".join(f"  .{name} ({name})" for name in sorted(declarations)))
    lines.append(");")
    lines.append("task automatic inputs_low;")
    lines.append("  begin")
    for name, (direction, width) in sorted(declarations.items()):
        if direction == "input" and name not in ("clk", "hclk", "tck"):
            lines.append(f"    {name} = '0;")
    lines.append("  end")
    lines.append("endtask")
    with open(arguments.ports, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.tap, "w") as handle:
        handle.write("\n".join(verilog_lines(table)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ======================================================================
# tap_table.py
# TAP tables for the documents, hand-off and BIST bench
# ======================================================================

import argparse
import sys
import tomllib

SOURCE = "doc/tap_table.toml"
BEGIN = ".. begin of a table written by scripts/tap_table.py from doc/tap_table.toml: "
END = ".. end of the written table"


# ----------------------------------------------------------------------
# Table file
# ----------------------------------------------------------------------

def bit_range(text):
    parts = [int(part) for part in text.split(":")]
    high, low = (parts[0], parts[-1])
    if high < low:
        raise ValueError(f"bits {text} run low to high")
    return high, low


def read_table(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"cannot read {path}: {error}")
    errors = []
    register = table.get("instruction_register", {})
    length = register.get("length")
    instructions = table.get("instruction", [])
    names = [entry.get("name") for entry in instructions]
    codes = {}
    for entry in instructions:
        code = entry.get("code", "")
        if len(code) != length or set(code) - {"0", "1"}:
            errors.append(f"{entry.get('name')}: code '{code}' is not {length} bits")
        if code in codes:
            errors.append(f"{entry.get('name')} and {codes[code]} share code {code}")
        codes[code] = entry.get("name")
        if not isinstance(entry.get("length"), int) or entry["length"] < 1:
            errors.append(f"{entry.get('name')}: no register length")
    for key in ("after_reset", "other_codes"):
        if register.get(key) not in names:
            errors.append(f"{key} names no instruction")
    if len(register.get("capture", "")) != length:
        errors.append("the instruction register's capture value is not its length")
    elif not register["capture"].endswith("1"):
        errors.append("the instruction register must capture 1 in its least significant bit")
    if "BYPASS" in names and next(entry for entry in instructions if entry["name"] == "BYPASS")["length"] != 1:
        errors.append("BYPASS must select a register of one bit")

    # Fields cover each register exactly once
    fields = table.get("field", [])
    for entry in instructions:
        covered = [0] * entry.get("length", 0)
        for field in fields:
            if field.get("register") != entry["name"]:
                continue
            try:
                high, low = bit_range(field["bits"])
            except (KeyError, ValueError) as error:
                errors.append(f"{entry['name']} field {field.get('name')}: {error}")
                continue
            if high >= len(covered):
                errors.append(f"{entry['name']} field {field['name']}: bit {high} beyond the register")
                continue
            for bit in range(low, high + 1):
                covered[bit] += 1
            if "value" in field and int(field["value"], 16) >> (high - low + 1):
                errors.append(f"{entry['name']} field {field['name']}: {field['value']} is wider than its bits")
        for bit, count in enumerate(covered):
            if count != 1:
                errors.append(f"{entry['name']} bit {bit} is in {count} fields")
    for field in fields:
        if field.get("register") not in names:
            errors.append(f"field {field.get('name')} names no instruction's register")
    if "IDCODE" in names:
        for field in fields:
            if field["register"] == "IDCODE" and "value" not in field:
                errors.append(f"IDCODE field {field['name']} has no value")
        if idcode(table) & 1 != 1:
            errors.append("IDCODE bit 0 must be 1")
    if errors:
        for error in errors:
            print(f"{path}: {error}")
        raise SystemExit("TAP TABLE FAIL")
    return table


def register_fields(table, name):
    fields = [field for field in table["field"] if field["register"] == name]
    return sorted(fields, key=lambda field: -bit_range(field["bits"])[1])


def idcode(table):
    value = 0
    for field in table["field"]:
        if field["register"] == "IDCODE" and "value" in field:
            value |= int(field["value"], 16) << bit_range(field["bits"])[1]
    return value


# ----------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule]


def rst_blocks(table):
    instructions = [[entry["name"], entry["code"], entry["length"], entry["register"]]
                    for entry in table["instruction"]]
    identification = [[field["bits"], field["name"], field["value"], field.get("note", "")]
                      for field in register_fields(table, "IDCODE")]
    status = [[field["bits"], field["name"] if "macro" in field else f"{field['name']}, {field['note']}",
               f"``{field['macro']}``" if "macro" in field else ""]
              for field in reversed(register_fields(table, "MBIST_STATUS"))]
    return {
        "instructions": rst_table("Instructions", ["Instruction", "Code", "DR length", "Data register"],
                                  instructions),
        "idcode": rst_table("IDCODE fields", ["Bits", "Field", "Value", "Note"], identification),
        "status": rst_table("MBIST_STATUS bits", ["Bits", "Meaning", "Macro instance"], status),
    }


# Text with each written block replaced by a fresh copy
def refresh(text, blocks, path):
    lines = text.split("\n")
    result = []
    found = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(BEGIN):
            name = line[len(BEGIN):].strip()
            if name not in blocks:
                raise SystemExit(f"{path} line {index + 1}: no table named '{name}'")
            end = next((number for number in range(index, len(lines)) if lines[number] == END), None)
            if end is None:
                raise SystemExit(f"{path} line {index + 1}: the table '{name}' has no end line")
            result += [line, ""] + blocks[name] + ["", END]
            found.add(name)
            index = end + 1
            continue
        result.append(line)
        index += 1
    missing = set(blocks) - found
    if missing:
        raise SystemExit(f"{path}: no place for the tables {', '.join(sorted(missing))}")
    return "\n".join(result)


# ----------------------------------------------------------------------
# Hand-off file and bench include
# ----------------------------------------------------------------------

def handoff_lines(table):
    register = table["instruction_register"]
    lines = ["# TAP instructions of cfm_top, written by scripts/tap_table.py from doc/tap_table.toml",
             "# The TAP follows IEEE 1149.1 with no boundary-scan register. Registers shift least",
             "# significant bit first, TDI into the selected register's top bit.",
             "",
             f"instruction_register  length {register['length']}  capture {register['capture']}  "
             f"after_reset {register['after_reset']}  other_codes {register['other_codes']}",
             f"idcode                0x{idcode(table):08X}",
             ""]
    width = max(len(entry["name"]) for entry in table["instruction"])
    for entry in table["instruction"]:
        lines.append(f"instruction  {entry['name']:{width}}  code {entry['code']}  length {entry['length']:2d}  "
                     f"{entry['register']}")
    lines.append("")
    for entry in table["instruction"]:
        for field in register_fields(table, entry["name"]):
            value = field.get("value", "-")
            text = field.get("macro", field.get("note", ""))
            lines.append(f"field  {entry['name']:{width}}  {field['bits']:>5}  {field['name']:42}  {value:7}  "
                         f"{text}".rstrip())
    return lines


def verilog_lines(table):
    codes = {entry["name"]: entry for entry in table["instruction"]}
    status = register_fields(table, "MBIST_STATUS")
    lines = ["// Written by scripts/tap_table.py from doc/tap_table.toml",
             f"localparam integer IR_LENGTH = {table['instruction_register']['length']};",
             f"localparam [31:0] IDCODE_VALUE = 32'h{idcode(table):08X};"]
    for name, entry in codes.items():
        lines.append(f"localparam [IR_LENGTH-1:0] IR_{name} = {len(entry['code'])}'b{entry['code']};")
        lines.append(f"localparam integer DR_{name} = {entry['length']};")
    lines.append("function automatic string status_macro(input integer bit_index);")
    lines.append("  case (bit_index)")
    for field in status:
        if "macro" in field:
            lines.append(f"    {bit_range(field['bits'])[1]}: status_macro = \"{field['macro']}\";")
    lines.append("    default: status_macro = \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    return lines


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=SOURCE)
    parser.add_argument("--check-rst", metavar="RST", help="fail unless the written tables in RST are current")
    parser.add_argument("--write-rst", metavar="RST", help="rewrite the written tables in RST")
    parser.add_argument("--handoff", metavar="FILE")
    parser.add_argument("--verilog", metavar="FILE")
    parser.add_argument("--macros", action="store_true", help="print each status bit and its macro")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    blocks = rst_blocks(table)
    status = 0
    if arguments.check_rst:
        try:
            text = open(arguments.check_rst).read()
        except OSError:
            raise SystemExit(f"cannot read {arguments.check_rst}")
        fresh = refresh(text, blocks, arguments.check_rst)
        if fresh != text:
            changed = [number + 1 for number, (old, new) in enumerate(zip(text.split("\n"), fresh.split("\n")))
                       if old != new]
            first = changed[0] if changed else min(len(text.split("\n")), len(fresh.split("\n")))
            print(f"{arguments.check_rst} line {first}: the written tables differ from {arguments.table}; "
                  f"run scripts/tap_table.py --write-rst {arguments.check_rst}")
            print("TAP TABLE FAIL")
            status = 1
        else:
            print(f"{arguments.check_rst}: the written tables agree with {arguments.table}")
    if arguments.write_rst:
        text = open(arguments.write_rst).read()
        with open(arguments.write_rst, "w") as handle:
            handle.write(refresh(text, blocks, arguments.write_rst))
    if arguments.handoff:
        with open(arguments.handoff, "w") as handle:
            handle.write("\n".join(handoff_lines(table)) + "\n")
    if arguments.verilog:
        with open(arguments.verilog, "w") as handle:
            handle.write("\n".join(verilog_lines(table)) + "\n")
    if arguments.macros:
        for field in register_fields(table, "MBIST_STATUS"):
            if "macro" in field:
                print(field["bits"], field["macro"])
    return status


if __name__ == "__main__":
    sys.exit(main())

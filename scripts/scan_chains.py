#!/usr/bin/env python3
# ======================================================================
# scan_chains.py
# Scan chain definitions traced from final netlists
# ======================================================================

import argparse
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_FOLDER = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
MACROS = ("fakeram_256x64", "fakeram_256x128")

# Cell families by name, for checks that read a netlist without Liberty
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_\w+$")


# ----------------------------------------------------------------------
# Liberty functions in three-valued logic
# ----------------------------------------------------------------------

# A value is 0, 1 or None for unknown
def logic_not(value):
    return None if value is None else 1 - value


def logic_and(values):
    result = 1
    for value in values:
        if value == 0:
            return 0
        if value is None:
            result = None
    return result


def logic_or(values):
    result = 0
    for value in values:
        if value == 1:
            return 1
        if value is None:
            result = None
    return result


def logic_xor(values):
    result = 0
    for value in values:
        if value is None:
            return None
        result ^= value
    return result


class Expression:
    """Liberty Boolean expression: '!' and postfix quote, '*' '&' or a space, '^', '+' '|'"""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&^+|()])")

    def __init__(self, text):
        self.text = text
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            raise ValueError(f"cannot read the Liberty expression '{text}'")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the Liberty expression '{text}'")
        self.names = sorted(set(self.collect(self.tree)))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced Liberty expression '{self.text}'")
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise ValueError(f"cannot read the Liberty expression '{self.text}'")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def collect(self, tree):
        kind, body = tree
        if kind == "pin":
            return [body]
        if kind == "constant":
            return []
        if kind == "not":
            return self.collect(body)
        return [name for term in body for name in self.collect(term)]

    def evaluate(self, values, tree=None):
        kind, body = tree or self.tree
        if kind == "pin":
            return values.get(body)
        if kind == "constant":
            return body
        if kind == "not":
            return logic_not(self.evaluate(values, body))
        results = [self.evaluate(values, term) for term in body]
        return {"and": logic_and, "or": logic_or, "xor": logic_xor}[kind](results)


# ----------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.pin_roles = {}
        self.ff = None
        self.latch = None
        self.clock_gating = None

    def finish(self):
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.expressions = {pin: Expression(text) for pin, text in self.functions.items()}
        for group in (self.ff, self.latch):
            if group:
                for key in ("next_state", "clocked_on", "clear", "preset", "enable", "data_in"):
                    if key in group:
                        group[key] = Expression(group[key])
        if self.ff:
            self.kind = "flop"
        elif self.latch:
            self.kind = "latch"
        elif self.clock_gating:
            self.kind = "clock_gate"
        elif len(self.outputs) and all(pin in self.functions for pin in self.outputs):
            self.kind = "logic"
        else:
            self.kind = "macro"

        # Chain roles: a scan flop has SI and SE, a buffer or an inverter one
        # input whose function is the input itself or its complement
        self.scan = self.kind == "flop" and "SI" in self.inputs and "SE" in self.inputs
        self.follower = None
        if self.kind == "logic" and len(self.inputs) == 1 and len(self.outputs) == 1:
            text = re.sub(r"[\s()]", "", self.functions[self.outputs[0]])
            if text == self.inputs[0]:
                self.follower = 0
            elif text == "!" + self.inputs[0]:
                self.follower = 1
        if self.scan:
            self.scan_output, self.scan_inversion = self.find_scan_output()

    def state_after(self, pins):
        state = self.ff["variables"][0]
        value = self.ff["next_state"].evaluate(pins)
        return {state: value, self.ff["variables"][1]: logic_not(value)}

    def output_values(self, state):
        return {pin: self.expressions[pin].evaluate(state) for pin in self.outputs if pin in self.expressions}

    # Output that carries the shifted bit, and whether it inverts it
    def find_scan_output(self):
        found = None
        for pin in self.outputs:
            shifted = [self.output_values(self.state_after({"SE": 1, "SI": bit}))[pin] for bit in (0, 1)]
            if shifted == [0, 1]:
                found = found or (pin, 0)
            elif shifted == [1, 0]:
                found = found or (pin, 1)
        if not found:
            raise ValueError(f"{self.name}: no output follows SI in shift")
        return found


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(?:\"([^\"]*)\"|([^;]*?))\s*;")
PIN_KEYS = {"direction", "function", "state_function", "clock_gate_enable_pin", "clock_gate_test_pin",
            "clock_gate_clock_pin", "clock_gate_out_pin"}
STATE_KEYS = {"next_state", "clocked_on", "clear", "preset", "clear_preset_var1", "clear_preset_var2",
              "enable", "data_in"}


def read_liberty_file(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            opened = GROUP.match(line)
            opens = line.count("{")
            if opened:
                opens -= 1
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch") and cell:
                    group = {"variables": [part.strip() for part in name.split(",")]}
                    setattr(cell, kind, group)
            elif stack and cell:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key = attribute.group(1)
                    value = attribute.group(2) if attribute.group(2) is not None else attribute.group(3)
                    where = stack[-1]
                    if where in ("pin", "bus") and pin and key in PIN_KEYS:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif value == "true":
                            cell.pin_roles[key] = pin
                    elif where in ("ff", "latch") and key in STATE_KEYS:
                        group[key] = value
                    elif where == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gating = value
            stack += ["other"] * opens
            for _ in range(line.count("}")):
                if not stack:
                    break
                finished = stack.pop()
                if finished in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif finished == "cell":
                    cell = None


def read_library(corner="TT"):
    cells = {}
    paths = []
    for vt in ("L", "R", "SL"):
        for group, release, suffix in LIBERTY_GROUPS:
            paths.append(f"{LIBERTY_FOLDER}/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{release}.lib{suffix}")
    paths += [f"{LIBERTY_FOLDER}/{macro}.lib" for macro in MACROS]
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"no Liberty file {path}")
        read_liberty_file(path, cells)
    for cell in cells.values():
        cell.finish()
    return cells


# ----------------------------------------------------------------------
# Netlist as written by openroad
# ----------------------------------------------------------------------

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(r"\.\s*" + IDENTIFIER + r"\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


# A bus pin is written as a concatenation, most significant bit first
def expand(pin, net):
    net = net.strip()
    if not net.startswith("{"):
        return {pin: clean(net)}
    bits = [clean(bit) for bit in net.strip("{}").split(",")]
    return {f"{pin}[{len(bits) - 1 - i}]": bit for i, bit in enumerate(bits)}


def read_netlist(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = re.sub(r"//[^\n]*", "", handle.read())
        except OSError:
            raise SystemExit(f"cannot read {path}")
        for body in re.finditer(r"\bmodule\s+" + IDENTIFIER + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name = clean(body.group(1))
            instances = {}
            aliases = []
            ports = {}
            for statement in body.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                head = statement.split(None, 1)[0]
                declared = DECLARATION.match(statement)
                if declared:
                    direction = declared.group(1)
                    for port in declared.group(5).split(","):
                        port = clean(port)
                        if declared.group(2):
                            high, low = int(declared.group(3)), int(declared.group(4))
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{port}[{bit}]"] = direction
                        else:
                            ports[port] = direction
                    continue
                if head in ("wire", "reg", "supply0", "supply1"):
                    continue
                if head == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    aliases.append((clean(left), clean(right)))
                    continue
                match = re.match(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"{path}: cannot read the statement '{statement[:80]}'")
                pins = {}
                for pin, net in CONNECTION.findall(match.group(3)):
                    pins.update(expand(clean(pin), net))
                instances[clean(match.group(2))] = (clean(match.group(1)), pins)
            modules[name] = {"instances": instances, "aliases": aliases, "ports": ports}
    return modules


# ----------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------

class Design:
    """Leaf instances and nets of a netlist, with blocks' nets joined into their parents'"""

    def __init__(self, modules, top, library):
        if top not in modules:
            raise SystemExit(f"netlist: no module {top}")
        self.library = library
        self.parent = {}
        self.instances = {}
        self.block_pins = {}
        self.ports = modules[top]["ports"]
        self.flatten(modules, top, "")
        self.resolve()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    # The top's name wins, so that nets keep the name of the level above
    def join(self, upper, lower):
        upper, lower = self.find(upper), self.find(lower)
        if upper != lower:
            self.parent[lower] = upper

    def flatten(self, modules, name, prefix):
        module = modules[name]
        for left, right in module["aliases"]:
            self.join(prefix + left, prefix + right)
        for instance, (master, pins) in module["instances"].items():
            if master in modules:
                inner = prefix + instance + "/"
                self.flatten(modules, master, inner)
                for pin, net in pins.items():
                    self.join(prefix + net, inner + pin)
                    if pin.startswith(("scan_in[", "scan_out[")):
                        self.block_pins.setdefault(prefix + net, []).append(inner + pin)
                continue
            if master not in self.library:
                raise SystemExit(f"netlist: no Liberty cell {master} for instance {prefix + instance}")
            self.instances[prefix + instance] = (master, {pin: prefix + net for pin, net in pins.items()})

    def resolve(self):
        self.loads = {}
        self.drivers = {}
        for instance, (master, pins) in self.instances.items():
            cell = self.library[master]
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                direction = cell.directions.get(pin.split("[", 1)[0] if "[" in pin else pin)
                if direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                elif direction == "output":
                    if net in self.drivers:
                        raise SystemExit(f"netlist: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    raise SystemExit(f"netlist: {master} has no pin {pin}")
        merged = {}
        for net, pins in self.block_pins.items():
            merged.setdefault(self.find(net), []).extend(pins)
        self.block_pins = merged
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.find(port)] = ("", port)

    def net(self, name):
        return self.find(name)

    def cell(self, instance):
        return self.library[self.instances[instance][0]]

    # Clock port of a sequential cell, traced through buffers, inverters and
    # clock gates, with the number of inversions on the way
    def clock_source(self, instance, pin="CLK"):
        net = self.instances[instance][1].get(pin)
        inversions = 0
        for _ in range(256):
            if net is None or net not in self.drivers:
                return None, inversions
            driver, output = self.drivers[net]
            if driver == "":
                return output, inversions
            cell = self.cell(driver)
            pins = self.instances[driver][1]
            if cell.follower is not None:
                inversions += cell.follower
                net = pins.get(cell.inputs[0])
            elif cell.kind == "clock_gate":
                net = pins.get(cell.pin_roles.get("clock_gate_clock_pin"))
            else:
                return f"{driver}/{output}", inversions
        return None, inversions


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

# Items of the chain from a scan input port to a scan output port. Raises
# with the place where the chain breaks.
def trace(design, scan_in, scan_out):
    end = design.net(scan_out)
    net = design.net(scan_in)
    inversions = 0
    items = []
    visited = set()
    while True:
        for pin in design.block_pins.get(net, []):
            block, name = pin.rsplit("/", 1)
            items.append(("pin", block, name))
        if net == end:
            break
        if net in visited:
            raise ValueError(f"loop at net {net}")
        visited.add(net)
        steps = []
        for instance, pin in design.loads.get(net, []):
            cell = design.cell(instance)
            pins = design.instances[instance][1]
            if cell.scan and pin == "SI":
                steps.append((pins.get(cell.scan_output), ("cell", instance, inversions), cell.scan_inversion))
            elif cell.follower is not None:
                steps.append((pins.get(cell.outputs[0]), None, cell.follower))
            elif cell.kind == "latch" and pin == cell.latch["data_in"].names[0]:
                steps.append((pins.get(cell.outputs[0]), ("lockup", instance, inversions), 0))
        onward = [step for step in steps if step[0] and leads_on(design, step[0], end)]
        if len(onward) != 1:
            raise ValueError(f"{len(onward)} chain paths leave net {net}")
        net, item, inversion = onward[0]
        if item:
            items.append(item)
        inversions += inversion
    return items, inversions


# True when a net reaches a scan input, a lockup latch or the end through
# buffers and inverters
def leads_on(design, net, end, depth=0):
    if net == end:
        return True
    if depth > 64:
        return False
    for instance, pin in design.loads.get(net, []):
        cell = design.cell(instance)
        if cell.scan and pin == "SI":
            return True
        if cell.kind == "latch":
            return True
        if cell.follower is not None:
            if leads_on(design, design.instances[instance][1].get(cell.outputs[0]), end, depth + 1):
                return True
    return False


# ----------------------------------------------------------------------
# Flow's stitch record
# ----------------------------------------------------------------------

def read_stitch(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise SystemExit(f"cannot read {path}")
    for number, line in enumerate(lines, 1):
        words = line.replace("\\", "").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6:
            current = chains.setdefault(int(words[1]), {"scan_in": words[2], "scan_out": words[3],
                                                         "length": int(words[5]), "items": []})
        elif words[0] == "end":
            current = None
        elif current is not None and len(words) == 5 and words[1] == "flop":
            current["items"].append(("cell", words[2]))
        elif current is not None and len(words) == 2 and words[0] == "lockup":
            current["items"].append(("lockup", words[1]))
        elif current is not None and len(words) == 7 and words[1] == "block":
            current["items"].append(("block", words[2], int(words[4]), int(words[6])))
        else:
            raise SystemExit(f"{path} line {number}: cannot read '{line.strip()}'")
    return chains


# Stitched items with each block's chain replaced by the block's own record
def expand_stitch(items, masters, block_records):
    expanded = []
    for item in items:
        if item[0] != "block":
            expanded.append(item)
            continue
        block, chain = item[1], item[2]
        master = masters.get(block)
        if master not in block_records:
            raise SystemExit(f"no stitch record for block {block} ({master}): give --block-stitch {master}=FILE")
        record = block_records[master].get(chain)
        if record is None:
            raise SystemExit(f"the stitch record of {master} has no chain {chain}")
        expanded += expand_stitch([(kind, f"{block}/{name}", *rest) for kind, name, *rest in record["items"]],
                                  masters, block_records)
    return expanded


# ----------------------------------------------------------------------
# Definition file
# ----------------------------------------------------------------------

def definition_lines(design, top, index, chain, items, inversions):
    cells = [item for item in items if item[0] == "cell"]
    lockups = [item for item in items if item[0] == "lockup"]
    lines = [f"chain {index} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
             f"length {len(cells)} lockups {len(lockups)} inversion {inversions % 2}"]
    position = 0
    for item in items:
        if item[0] == "pin":
            if item[2].startswith("scan_in"):
                lines.append(f"  segment {item[1]} {item[2]}")
            continue
        kind, instance, parity = item
        master = design.instances[instance][0]
        clock, clock_inversions = design.clock_source(instance)
        if clock is None or "/" in clock:
            raise ValueError(f"{instance}: clock pin not traced to a port ({clock})")
        if kind == "cell":
            edge = "fall" if clock_inversions % 2 else "rise"
            lines.append(f"  {position:6d} {instance} {master} {clock} {edge} {parity % 2}")
            position += 1
        else:
            phase = "high" if clock_inversions % 2 else "low"
            lines.append(f"  lockup {instance} {master} {clock} {phase}")
    lines.append("end")
    return lines


def read_definitions(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise SystemExit(f"cannot read {path}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 12:
            current = {"index": int(words[1]), "scan_in": words[3], "scan_out": words[5],
                       "length": int(words[7]), "lockups": int(words[9]), "inversion": int(words[11]),
                       "cells": [], "lockup_cells": []}
            chains[current["index"]] = current
        elif words[0] == "end" and current is not None:
            if len(current["cells"]) != current["length"]:
                raise SystemExit(f"{path}: chain {current['index']} lists {len(current['cells'])} cells "
                                 f"for length {current['length']}")
            current = None
        elif current is not None and words[0] == "segment" and len(words) == 3:
            continue
        elif current is not None and words[0] == "lockup" and len(words) == 5:
            current["lockup_cells"].append(words[1])
        elif current is not None and len(words) == 6 and words[0].isdigit():
            if int(words[0]) != len(current["cells"]):
                raise SystemExit(f"{path} line {number}: position {words[0]} out of order")
            current["cells"].append({"instance": words[1], "master": words[2], "clock": words[3],
                                     "edge": words[4], "inversion": int(words[5])})
        else:
            raise SystemExit(f"{path} line {number}: cannot read '{line.strip()}'")
    if current is not None:
        raise SystemExit(f"{path}: chain {current['index']} has no end")
    return chains


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definitions of a level from its final "
                                                 "netlist and check them against the flow's stitch record")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch", required=True, help="the level's chain file from the stitch stage")
    parser.add_argument("--block-stitch", action="append", default=[], metavar="MASTER=FILE",
                        help="a hardened block's chain file, as MASTER=FILE")
    parser.add_argument("--expect", type=int, required=True, help="chains the level must have")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    library = read_library()
    modules = read_netlist(arguments.netlists)
    design = Design(modules, arguments.top, library)
    stitched = read_stitch(arguments.stitch)
    blocks = {}
    for entry in arguments.block_stitch:
        master, path = entry.split("=", 1)
        blocks[master] = read_stitch(path)

    masters = {instance: master for instance, (master, pins) in modules[arguments.top]["instances"].items()
               if master in modules}
    errors = []
    if sorted(stitched) != list(range(arguments.expect)):
        errors.append(f"the stitch record lists chains {sorted(stitched)}, {arguments.expect} expected")
    lines = [f"# Scan chains of {arguments.top}, traced from its final netlist by scripts/scan_chains.py",
             "# chain: index, ports, cells, lockup latches, inversion from scan_in to scan_out",
             "# cell: position from scan_in, instance, cell, clock port, active edge,",
             "#       inversion from scan_in to the value that the cell holds",
             "# lockup: instance, cell, clock port, transparent phase",
             "# segment: a hardened block's own chain, entered at that pin"]
    for index, chain in sorted(stitched.items()):
        try:
            items, inversions = trace(design, chain["scan_in"], chain["scan_out"])
        except ValueError as error:
            errors.append(f"chain {index}: trace stops, {error}")
            continue
        traced = [(item[0], item[1]) for item in items if item[0] != "pin"]
        recorded = expand_stitch(chain["items"], masters, blocks)
        for position, (left, right) in enumerate(zip(traced, recorded)):
            if left != right:
                errors.append(f"chain {index} item {position}: the netlist has {left[0]} {left[1]}, "
                              f"the stitch record {right[0]} {right[1]}")
                break
        else:
            if len(traced) != len(recorded):
                errors.append(f"chain {index}: the netlist has {len(traced)} items, the stitch record "
                              f"{len(recorded)}")
        cells = sum(1 for item in items if item[0] == "cell")
        if cells != chain["length"]:
            errors.append(f"chain {index}: {cells} cells traced, {chain['length']} in the stitch record")
        try:
            lines += definition_lines(design, arguments.top, index, chain, items, inversions)
        except ValueError as error:
            errors.append(f"chain {index}: {error}")
        print(f"chain {index}: {cells} cells, {sum(1 for item in items if item[0] == 'lockup')} lockup latches, "
              f"inversion {inversions % 2}, from {chain['scan_in']} to {chain['scan_out']}")

    for error in errors:
        print(f"scan chains: {error}")
    if errors:
        print("SCAN CHAINS FAIL")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"SCAN CHAINS PASS, {arguments.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())

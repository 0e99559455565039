#!/usr/bin/env python3
# ======================================================================
# scan_hops.py
# Structural proof of the slice scan_out false path
# ======================================================================

# Usage, from the project root:
#   scripts/scan_hops.py [--top cfm_top] [--slice cfm_slice] TOP.v SLICE.v
#
# The top's constraints declare setup false through u_slice_*/scan_out*
# outside scan shift. That holds only while every hop from those pins ends
# at a scan input that is deselected when scan_en is 0, and while scan_en
# reaches every such flop through buffers alone. The exit status is 1 when
# either fails, and on any input that is missing or cannot be read. Seen to
# fail on the bad inputs under tests/cases/scan_hops (see its README).

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_chains import BUFFER, INVERTER, LATCH, SCAN_FLOP

SCAN_ENABLE = "scan_en"

# Cell families of the ASAP7 library and the project's macros
CELL_KINDS = (
    ("buffer", BUFFER),
    ("inverter", INVERTER),
    ("scan flop", SCAN_FLOP),
    ("latch", LATCH),
    ("flop", re.compile(r"^DFF\w+_ASAP7_75t_\w+$")),
    ("clock gate", re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")),
    ("tie", re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_\w+$")),
    ("physical", re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\w+)_ASAP7_75t_\w+$")),
    ("gate", re.compile(r"^(A2O1A1\w+|AND\d\w+|AOI?\d+\w+|FAx1|HAxp5|MAJI?x\w+|NAND\d\w+|NOR\d\w+"
                        r"|O2A1O1I\w+|OAI?\d+\w+|OR\d\w+|XN?OR2\w+)_ASAP7_75t_\w+$")),
    ("memory", re.compile(r"^fake(ram|regfile)7?_\d+x\d+$")),
)

KNOWN_MASTERS = {}

CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MEMORY_OUTPUT = "rd_out"

PRINTED_FAILURES = 20


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][\w?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)


# Statements that a flat netlist from the flow never holds
KEYWORDS = {"always", "defparam", "function", "generate", "initial", "localparam", "parameter",
            "reg", "specify", "supply0", "supply1", "task", "tri", "wand", "wor"}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.direction = {}
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        return self.buses.get(name, [name])


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()}", match.start())
            word = match.group()
            if kind == "name" and word.startswith("\\"):
                word = word[1:]
            self.tokens.append((kind, word, match.start()))
        self.tokens.append(("end", "end of file", len(self.text)))
        self.position = 0

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[self.position][2]
        line = self.text.count("\n", 0, offset) + 1
        raise Unreadable(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.tokens[self.position][1]

    def take(self, kind=None):
        token_kind, word, _ = self.tokens[self.position]
        if kind and token_kind != kind:
            self.fail(f"expected a {kind} but found {word}")
        self.position += 1
        return word

    def expect(self, word):
        if self.peek() != word:
            self.fail(f"expected {word} but found {self.peek()}")
        self.position += 1

    def modules(self):
        found = {}
        while self.tokens[self.position][0] != "end":
            self.expect("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("name"), self.path)
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.take("name")
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif self.tokens[self.position - 1][0] == "name" and word not in KEYWORDS:
                self.instance(module, word)
            else:
                self.position -= 1
                self.fail(f"cannot read a statement that starts with {word}")

    def declaration(self, module, word):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take("name")
            bits = [f"{name}[{index}]" for index in width] if width else [name]
            if width:
                module.buses[name] = bits
            if word != "wire":
                module.ports[name] = bits
                for bit in bits:
                    module.direction[bit] = word
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    # Indices of a range, most significant first
    def range(self):
        self.expect("[")
        first = int(self.take("number"))
        last = first
        if self.peek() == ":":
            self.take()
            last = int(self.take("number"))
        self.expect("]")
        step = -1 if first >= last else 1
        return list(range(first, last + step, step))

    def expression(self, module):
        kind, word, _ = self.tokens[self.position]
        if word == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if kind == "constant":
            self.take()
            size = word.split("'")[0]
            return [word] * (int(size) if size else 1)
        name = self.take("name")
        if self.peek() == "[":
            return [f"{name}[{index}]" for index in self.range()]
        return module.bits(name)

    def assign(self, module):
        left = self.expression(module)
        self.expect("=")
        right = self.expression(module)
        self.expect(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, master):
        name = self.take("name")
        if name in module.instances:
            self.fail(f"instance {name} is declared twice")
        connections = {}
        self.expect("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: only named connections can be read")
            self.take()
            pin = self.take("name")
            self.expect("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances[name] = (master, connections)


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Network:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.kinds = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.forward = defaultdict(list)
        self.backward = {}

        for instance, (master, connections) in module.instances.items():
            kind = self.kind(master, instance)
            pins = {}
            for pin, bits in connections.items():
                pins.update(self.bind(master, kind, instance, pin, bits))
            self.kinds[instance] = kind
            self.pins[instance] = pins
            for pin, net in pins.items():
                side = self.drivers if self.is_output(master, kind, pin) else self.loads
                side[net].append((instance, pin))

        # Assign statements act as zero-delay buffers
        for left, right in module.assigns:
            self.forward[right].append(left)
            self.backward[left] = right

    def kind(self, master, instance):
        if master in self.library:
            return "module"
        if master in KNOWN_MASTERS:
            return KNOWN_MASTERS[master]
        for kind, pattern in CELL_KINDS:
            if pattern.match(master):
                KNOWN_MASTERS[master] = kind
                return kind
        raise Unreadable(f"{self.module.path}: cannot classify cell type {master} of instance {instance}")

    def bind(self, master, kind, instance, pin, bits):
        if kind == "module":
            ports = self.library[master].ports
            if pin not in ports:
                raise Unreadable(f"{self.module.path}: {instance} connects {pin}, which {master} does not have")
            names = ports[pin]
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
        if bits and len(bits) != len(names):
            raise Unreadable(f"{self.module.path}: {instance}/{pin} gets {len(bits)} bits for {len(names)}")
        return dict(zip(names, bits))

    def is_output(self, master, kind, pin):
        if kind == "module":
            return self.library[master].direction[pin] == "output"
        if kind == "memory":
            return pin.startswith(MEMORY_OUTPUT)
        return pin in CELL_OUTPUTS

    def master(self, instance):
        return self.module.instances[instance][0]


# ----------------------------------------------------------------------
# Forward trace of scan hops
# ----------------------------------------------------------------------

class Hops:
    def __init__(self, network, accept, through_latches):
        self.network = network
        self.accept = accept
        self.through_latches = through_latches
        self.starts = 0
        self.crossed = Counter()
        self.reached = Counter()
        self.flops = set()
        self.failures = []

    def trace(self, start, origin):
        network = self.network
        self.starts += 1
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ends = 0

            # Nets and ports joined by assign
            pending.extend(network.forward[net])
            ends += len(network.forward[net])
            if network.module.direction.get(net) == "output":
                ends += 1
                self.load(origin, net, None, None, "port")

            # Cell and block pins
            for instance, pin in network.loads[net]:
                ends += 1
                kind = network.kinds[instance]
                passes = kind in ("buffer", "inverter") and pin == "A"
                latched = kind == "latch" and pin == "D" and self.through_latches
                if passes or latched:
                    self.crossed[kind] += 1
                    output = network.pins[instance].get("Q" if latched else "Y")
                    if output is None:
                        self.failures.append(f"{origin}: {kind} {instance} on net {net} has no output net")
                    else:
                        pending.append(output)
                else:
                    self.load(origin, net, instance, pin, kind)
            if not ends:
                self.failures.append(f"{origin}: net {net} ends without a load")

    def load(self, origin, net, instance, pin, kind):
        label = self.accept(instance, pin, kind, net)
        if label:
            self.reached[label] += 1
            if label == "SI":
                self.flops.add(instance)
            return
        if instance is None:
            self.failures.append(f"{origin}: net {net} reaches output port {net}")
        else:
            master = self.network.master(instance)
            self.failures.append(f"{origin}: net {net} reaches {instance}/{pin} ({master})")

    def summary(self):
        kinds = {"buffer": "buffers", "inverter": "inverters"}
        if self.through_latches:
            kinds["latch"] = "latches"
        crossed = ", ".join(f"{plural} {self.crossed[kind]}" for kind, plural in kinds.items())
        reached = ", ".join(f"{label} {count}" for label, count in sorted(self.reached.items()))
        return f"crossed {crossed}, loads {reached or 'none'}"


# ----------------------------------------------------------------------
# Backward trace of scan enables
# ----------------------------------------------------------------------

class Enables:
    def __init__(self, network, port):
        self.network = network
        self.port = port
        self.sources = {}
        self.buffers = set()
        self.failures = defaultdict(list)

    def trace(self, instance, pin):
        net = self.network.pins[instance].get(pin)
        if net is None:
            self.failures[f"{pin} is not connected"].append(instance)
            return
        problem = self.source(net)
        if problem:
            self.failures[problem].append(instance)

    # None when the net comes from the port through buffers only, else why not
    def source(self, net):
        network = self.network
        path = []
        problem = None
        while net not in self.sources:
            if net in path:
                problem = f"net {net} is on a loop"
                break
            path.append(net)
            direction = network.module.direction.get(net)
            if direction == "input":
                if net != self.port:
                    problem = f"net {net} is the input port {net}, not {self.port}"
                break
            if net in network.backward:
                net = network.backward[net]
                continue
            drivers = network.drivers[net]
            if len(drivers) != 1:
                problem = f"net {net} has {len(drivers) or 'no'} driver{'s' if len(drivers) != 1 else ''}"
                break
            driver, driver_pin = drivers[0]
            if network.kinds[driver] != "buffer":
                master = network.master(driver)
                problem = f"net {net} is driven by {driver}/{driver_pin} ({master}), not by a buffer"
                break
            self.buffers.add(driver)
            net = network.pins[driver].get("A")
            if net is None:
                problem = f"buffer {driver} has no input net"
                break
        else:
            problem = self.sources[net]
        for visited in path:
            self.sources[visited] = problem
        return problem

    def report(self, what):
        lines = []
        for problem, instances in sorted(self.failures.items()):
            lines.append(f"{problem} ({what} {len(instances)}, for example {instances[0]})")
        return lines


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def verdict(title, summary, failures):
    print(f"{title}: {summary}: {'FAIL' if failures else 'PASS'}")
    for failure in failures[:PRINTED_FAILURES]:
        print(f"  {failure}")
    if len(failures) > PRINTED_FAILURES:
        print(f"  and {len(failures) - PRINTED_FAILURES} more")
    return len(failures)


def require_port(module, name, direction):
    if module.direction.get(name) != direction:
        raise Unreadable(f"{module.path}: {module.name} has no {direction} port {name}")


def check_top(top, slice_module):
    require_port(top, SCAN_ENABLE, "input")
    network = Network(top, {slice_module.name: slice_module})
    blocks = sorted(name for name, kind in network.kinds.items() if kind == "module")
    if not blocks:
        raise Unreadable(f"{top.path}: {top.name} has no {slice_module.name} instance")
    scan_outs = [bit for bit, direction in slice_module.direction.items()
                 if direction == "output" and bit.startswith("scan_out")]
    if not scan_outs:
        raise Unreadable(f"{slice_module.path}: {slice_module.name} has no scan_out port")

    # Hops from the slice scan outputs
    def accept(instance, pin, kind, net):
        if kind == "scan flop" and pin == "SI":
            return "SI"
        if kind == "module" and pin.startswith("scan_in"):
            return f"{slice_module.name} scan_in pins"
        if instance is None and net.startswith("scan_out"):
            return "scan_out ports"
        return None

    hops = Hops(network, accept, through_latches=True)
    for block in blocks:
        for bit in scan_outs:
            net = network.pins[block].get(bit)
            if net is None:
                hops.failures.append(f"{block}/{bit} is not connected")
            else:
                hops.trace(net, f"{block}/{bit}")
    failed = verdict("slice scan_out hops",
                     f"pins {hops.starts} on {slice_module.name} instances {len(blocks)}, {hops.summary()}",
                     hops.failures)

    # Scan enables of the flops and blocks reached
    enables = Enables(network, SCAN_ENABLE)
    for flop in sorted(hops.flops):
        enables.trace(flop, "SE")
    for block in blocks:
        enables.trace(block, SCAN_ENABLE)
    failed += verdict("top scan enables",
                      f"scan flops {len(hops.flops)}, {slice_module.name} {SCAN_ENABLE} pins {len(blocks)}, "
                      f"traced to {SCAN_ENABLE} through buffers {len(enables.buffers)}",
                      enables.report("pins"))
    return failed


def check_slice(slice_module):
    require_port(slice_module, SCAN_ENABLE, "input")
    network = Network(slice_module, {})
    scan_ins = [bit for bit, direction in slice_module.direction.items()
                if direction == "input" and bit.startswith("scan_in")]
    if not scan_ins:
        raise Unreadable(f"{slice_module.path}: {slice_module.name} has no scan_in port")

    # Scan inputs, which must reach SI pins alone
    def accept(instance, pin, kind, net):
        return "SI" if kind == "scan flop" and pin == "SI" else None

    hops = Hops(network, accept, through_latches=False)
    for bit in scan_ins:
        before = hops.reached["SI"]
        hops.trace(bit, bit)
        if hops.reached["SI"] == before:
            hops.failures.append(f"{bit} reaches no SI pin")
    failed = verdict("slice scan_in hops", f"ports {hops.starts}, {hops.summary()}", hops.failures)

    # Scan enables of every scan flop
    flops = sorted(name for name, kind in network.kinds.items() if kind == "scan flop")
    enables = Enables(network, SCAN_ENABLE)
    for flop in flops:
        enables.trace(flop, "SE")
    failures = enables.report("scan flops")
    if not flops:
        failures.append(f"{slice_module.name} has no scan flop")
    failed += verdict("slice scan enables",
                      f"scan flops {len(flops)}, traced to {SCAN_ENABLE} through buffers {len(enables.buffers)}",
                      failures)
    return failed


def find(path, name):
    modules = Reader(path).modules()
    if name not in modules:
        raise Unreadable(f"{path}: no module {name}")
    module = modules[name]
    print(f"{name}: instances {len(module.instances)} in {path}")
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="cfm_top")
    parser.add_argument("--slice", default="cfm_slice")
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    arguments = parser.parse_args()

    try:
        top = find(arguments.top_netlist, arguments.top)
        slice_module = find(arguments.slice_netlist, arguments.slice)
        failed = check_top(top, slice_module)
        failed += check_slice(slice_module)
    except Unreadable as error:
        print(f"scan_hops: FAIL, {error}")
        return 1

    if failed:
        print(f"scan_hops: FAIL, problems {failed}")
        return 1
    print("scan_hops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ======================================================================
# scan_shift_bench.py
# Scan shift testbench from chain file and netlist
# ======================================================================

import argparse
import re
import sys

# Cells that a chain may pass through, with input, output and inversion
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_\w+$")

PATTERN_REPEATS = 16


# ----------------------------------------------------------------------
# Chain definition file
# ----------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                match = re.match(r"chain (\d+) (\S+) (\S+) flops (\d+)", line.strip())
                if not match:
                    raise SystemExit(f"chain file: cannot read '{line.strip()}'")
                index = int(match.group(1))
                current = {"index": index, "scan_in": match.group(2), "scan_out": match.group(3),
                           "flops": int(match.group(4)), "listed": 0}
                chains[index] = current
            elif words[0] == "end":
                current = None
            elif current is not None and words[0].isdigit():
                current["listed"] += int(words[-1]) if words[1] == "block" else 1
    return chains


# ----------------------------------------------------------------------
# Netlist as written by openroad
# ----------------------------------------------------------------------

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(r"\.\s*" + IDENTIFIER + r"\s*\(\s*([^()]*?)\s*\)")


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
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for body in re.finditer(r"\bmodule\s+" + IDENTIFIER + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name = clean(body.group(1))
            instances = {}
            aliases = []
            for statement in body.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                head = statement.split(None, 1)[0]
                if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                    continue
                if head == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    aliases.append((clean(left), clean(right)))
                    continue
                match = re.match(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    continue
                pins = {}
                for pin, net in CONNECTION.findall(match.group(3)):
                    pins.update(expand(clean(pin), net))
                instances[clean(match.group(2))] = (clean(match.group(1)), pins)
            modules[name] = {"instances": instances, "aliases": aliases}
    return modules


# Loads of each net, with assign statements as zero-delay buffers
def build_loads(module):
    loads = {}
    for instance, (master, pins) in module["instances"].items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, pin))
    for left, right in module["aliases"]:
        loads.setdefault(right, []).append(("=" + left, "A"))
    return loads


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

# Follows one chain from a port to a port. Returns flops crossed and
# inversions, or raises with the place where the chain breaks.
def trace(modules, module_name, start, end, traced):
    key = (module_name, start, end)
    if key in traced:
        return traced[key]
    module = modules[module_name]
    if "loads" not in module:
        module["loads"] = build_loads(module)
    loads = module["loads"]
    net = start
    flops = 0
    inversions = 0
    visited = set()
    while net != end:
        if net in visited:
            raise ValueError(f"{module_name}: loop at net {net}")
        visited.add(net)
        steps = []
        for instance, pin in loads.get(net, []):
            if instance.startswith("="):
                steps.append((instance[1:], 0, 0))
                continue
            master, pins = module["instances"][instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                steps.append((pins.get("QN"), 1, 1))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                steps.append((pins.get("Y"), 0, 1 if INVERTER.match(master) else 0))
            elif LATCH.match(master) and pin == "D":
                steps.append((pins.get("Q"), 0, 0))
            elif master in modules and pin.startswith("scan_in"):
                inner = pin.replace("scan_in", "scan_out", 1)
                inner_flops, inner_inversions = trace(modules, master, pin, inner, traced)
                steps.append((pins.get(inner), inner_flops, inner_inversions))
        # A buffer may also feed functional logic, so only steps that lead
        # on count; more than one is a fork in the chain
        onward = [step for step in steps if step[0] and leads_on(module, loads, step[0], end)]
        if len(onward) != 1:
            raise ValueError(f"{module_name}: {len(onward)} chain paths leave net {net}")
        net, step_flops, step_inversions = onward[0]
        flops += step_flops
        inversions += step_inversions
    traced[key] = (flops, inversions)
    return flops, inversions


# True when a net reaches a scan input, a chain cell or the end
def leads_on(module, loads, net, end, depth=0):
    if net == end:
        return True
    if depth > 64:
        return False
    for instance, pin in loads.get(net, []):
        if instance.startswith("="):
            if leads_on(module, loads, instance[1:], end, depth + 1):
                return True
            continue
        master, pins = module["instances"][instance]
        if SCAN_FLOP.match(master) and pin == "SI":
            return True
        if LATCH.match(master) and pin == "D":
            return True
        if pin.startswith("scan_in") and "_ASAP7_75t_" not in master:
            return True
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            if leads_on(module, loads, pins.get("Y"), end, depth + 1):
                return True
    return False


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def pattern(index):
    marker = "1101" + format(index, "08b") + "0100"
    return marker + "0011" * PATTERN_REPEATS


def port_list(path, top):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not body:
        raise SystemExit(f"netlist: no module {top}")
    ports = []
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(2), re.M)
    for direction, width, names in declarations:
        for name in names.split(","):
            ports.append((direction, width or "", clean(name)))
    return ports


def write_bench(path, top, ports, chains, results, period):
    names = {name for _, _, name in ports}
    longest = max(chain["flops"] for chain in chains.values())
    cycles = longest + len(pattern(0)) + 4
    lines = []
    out = lines.append
    out("// ======================================================================")
    out("// scan_shift_tb.v")
    out("// Scan shift test, written by scripts/scan_shift_bench.py")
    out("// ======================================================================")
    out("")
    out("`timescale 1ns/1ps")
    out("")
    out("module scan_shift_tb;")
    out("")
    for direction, width, name in ports:
        out(f"  {'reg ' if direction == 'input' else 'wire'} {width:8} {name};")
    out("")
    out(f"  {top} dut (")
    out(",\n".join(f"    .{name} ({name})" for _, _, name in ports))
    out("  );")
    out("")
    out("  // Shift mode: clocks on one tester clock, test and shift enables high")
    out("  initial begin")
    for direction, width, name in ports:
        if direction != "input":
            continue
        value = "0"
        if name in ("scan_en", "scan_mode", "rst_n", "hresetn"):
            value = "1'b1"
        out(f"    {name} = {value};")
    out("  end")
    out("")
    clocks = [name for name in ("clk", "hclk") if name in names]
    out("  always begin")
    out(f"    #{period / 2:.3f};")
    for name in clocks:
        out(f"    {name} = ~{name};")
    out("  end")
    out("")
    out("  integer cycle;")
    out("  integer errors [0:%d];" % (max(chains) if chains else 0))
    out("  reg expected;")
    out("")
    out("  initial begin")
    for index in sorted(chains):
        out(f"    errors[{index}] = 0;")
    out(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    out(f"      #{period / 4:.3f};")
    out("      // Sample before the edge, then drive the next bit")
    for index in sorted(chains):
        chain = chains[index]
        bits = pattern(index)
        length = chain["flops"]
        scan_in = chain["scan_in"]
        scan_out = chain["scan_out"]
        inverting = results[index]["inversions"] % 2 if results[index]["traced"] else 0
        out(f"      if (cycle >= {length} && cycle < {length + len(bits)}) begin")
        out(f"        expected = pattern_bit({index}, cycle - {length}) ^ 1'b{inverting};")
        out(f"        if ({scan_out} !== expected) begin")
        out(f"          if (errors[{index}] < 4)")
        out(f"            $display(\"chain {index}: cycle %0d {scan_out} %b, expected %b\", cycle, {scan_out}, expected);")
        out(f"          errors[{index}] = errors[{index}] + 1;")
        out("        end")
        out("      end")
        out(f"      {scan_in} = cycle < {len(bits)} ? pattern_bit({index}, cycle) : 1'b0;")
    out(f"      #{3 * period / 4:.3f};")
    out("    end")
    for index in sorted(chains):
        chain = chains[index]
        result = results[index]
        polarity = ("inverting" if result["inversions"] % 2 else "non-inverting") if result["traced"] else "untraced"
        traced = "1'b1" if result["traced"] else "1'b0"
        out(f"    $display(\"chain {index} flops {chain['flops']} traced {result['flops']} {polarity} "
            f"mismatches %0d %s\", errors[{index}], (errors[{index}] == 0 && {traced}) ? \"PASS\" : \"FAIL\");")
    out("    $finish;")
    out("  end")
    out("")
    out("  function pattern_bit(input integer chain, input integer position);")
    out("    begin")
    out("      case (chain)")
    for index in sorted(chains):
        bits = pattern(index)
        out(f"        {index}: pattern_bit = {len(bits)}'b{bits[::-1]} >> position;")
    out("        default: pattern_bit = 1'bx;")
    out("      endcase")
    out("    end")
    out("  endfunction")
    out("")
    out("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--expect", type=int, required=True, help="chains the level must have")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--bench", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    failed = False
    for index in range(arguments.expect):
        if index not in chains:
            print(f"chain {index} absent from {arguments.chains}: FAIL")
            failed = True
    for index, chain in sorted(chains.items()):
        if chain["listed"] != chain["flops"]:
            print(f"chain {index}: {chain['flops']} flops on its line, {chain['listed']} listed")
    if not chains:
        raise SystemExit("no chain in the chain file")

    modules = read_netlist(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"netlist: no module {arguments.top}")

    traced = {}
    results = {}
    for index, chain in sorted(chains.items()):
        try:
            flops, inversions = trace(modules, arguments.top, chain["scan_in"], chain["scan_out"], traced)
            results[index] = {"traced": True, "flops": flops, "inversions": inversions}
            print(f"chain {index}: {flops} flops and {inversions} inversions from {chain['scan_in']} "
                  f"to {chain['scan_out']}")
        except ValueError as error:
            results[index] = {"traced": False, "flops": 0, "inversions": 0}
            print(f"chain {index}: trace stops, {error}")

    header = re.compile(r"^module\s+" + re.escape(arguments.top) + r"\b", re.M)
    ports = port_list(next(path for path in arguments.netlists if header.search(open(path).read())),
                      arguments.top)
    write_bench(arguments.bench, arguments.top, ports, chains, results, arguments.period)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

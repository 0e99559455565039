#!/usr/bin/env python3
# ======================================================================
# scan_shift_bench.py
# Scan shift and capture testbench from chain definitions
# ======================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Design, logic_and, logic_or, read_definitions, read_library, read_netlist, trace

PATTERN_REPEATS = 16

# Inputs held through shift and capture; every other input but the
# clocks, scan_en and scan_in takes a random value
HELD = {"scan_mode": 1, "rst_n": 1, "hresetn": 1, "trst_n": 0, "tck": 0}
CLOCKS = ("clk", "hclk")


# ----------------------------------------------------------------------
# Capture by evaluating the netlist's cell functions
# ----------------------------------------------------------------------

class Capture:
    """One capture edge of clk and hclk, from the Liberty functions of the netlist's cells"""

    def __init__(self, design):
        self.design = design
        self.state = {}
        self.latched = {}
        self.order = self.sort()

    # Logic and clock gates in an order where every input is known first
    def sort(self):
        design = self.design
        evaluated = {instance for instance, (master, pins) in design.instances.items()
                     if design.library[master].kind in ("logic", "clock_gate")}
        waiting = {}
        readers = {}
        for instance in evaluated:
            master, pins = design.instances[instance]
            cell = design.library[master]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                driver = design.drivers.get(net)
                if driver and driver[0] in evaluated:
                    count += 1
                    readers.setdefault(driver[0], []).append(instance)
            waiting[instance] = count
        ready = [instance for instance, count in waiting.items() if count == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for reader in readers.get(instance, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(evaluated):
            raise SystemExit(f"capture: {len(evaluated) - len(order)} cells sit on combinational loops")
        return order

    def inputs(self, values, instance):
        master, pins = self.design.instances[instance]
        return {pin: values.get(pins.get(pin)) for pin in self.design.library[master].inputs}

    def evaluate(self, ports, phase):
        design = self.design
        values = {"1'b0": 0, "1'b1": 1}
        for port, value in ports.items():
            values[design.net(port)] = value
        for instance, state in self.state.items():
            master, pins = design.instances[instance]
            for pin, value in design.library[master].output_values(state).items():
                values[pins[pin]] = value
        for instance in self.order:
            master, pins = design.instances[instance]
            cell = design.library[master]
            inputs = self.inputs(values, instance)
            if cell.kind == "clock_gate":
                roles = cell.pin_roles
                if phase == "high":
                    enable = self.latched.get(instance)
                else:
                    enable = logic_or([inputs.get(roles["clock_gate_enable_pin"]),
                                       inputs.get(roles["clock_gate_test_pin"])])
                    self.latched[instance] = enable
                values[pins[roles["clock_gate_out_pin"]]] = logic_and([inputs.get(roles["clock_gate_clock_pin"]),
                                                                       enable])
            else:
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = cell.expressions[pin].evaluate(inputs)
        return values

    # Flops with an asynchronous clear or preset take it until nothing changes
    def settle(self, ports):
        design = self.design
        for _ in range(8):
            values = self.evaluate(ports, "low")
            changed = False
            for instance, (master, pins) in design.instances.items():
                cell = design.library[master]
                if cell.kind != "flop" or not ({"clear", "preset"} & set(cell.ff)):
                    continue
                inputs = self.inputs(values, instance)
                clear = cell.ff["clear"].evaluate(inputs) if "clear" in cell.ff else 0
                preset = cell.ff["preset"].evaluate(inputs) if "preset" in cell.ff else 0
                variable, complement = cell.ff["variables"]
                if clear == 1 and preset == 1:
                    value = {"L": 0, "H": 1}.get(cell.ff.get("clear_preset_var1"))
                elif clear == 1 and preset == 0:
                    value = 0
                elif preset == 1 and clear == 0:
                    value = 1
                elif clear == 0 and preset == 0:
                    continue
                else:
                    value = None
                state = {variable: value, complement: None if value is None else 1 - value}
                if self.state.get(instance) != state:
                    self.state[instance] = state
                    changed = True
            if not changed:
                return values
        raise SystemExit("capture: asynchronous clears and presets do not settle")

    # New state of each listed flop after one rising edge of the clocks
    def capture(self, ports, flops):
        low = self.settle(ports)
        high = self.evaluate(dict(ports, **{clock: 1 for clock in CLOCKS if clock in self.design.ports}), "high")
        captured = {}
        for instance in flops:
            master, pins = self.design.instances[instance]
            cell = self.design.library[master]
            before = cell.ff["clocked_on"].evaluate(self.inputs(low, instance))
            after = cell.ff["clocked_on"].evaluate(self.inputs(high, instance))
            current = self.state.get(instance)
            following = cell.state_after(self.inputs(low, instance))
            if before == 0 and after == 1:
                captured[instance] = following
            elif before is not None and before == after:
                captured[instance] = current
            elif following == current:
                captured[instance] = current
            else:
                captured[instance] = {name: None for name in cell.ff["variables"]}
        return captured


# ----------------------------------------------------------------------
# Stimulus and expected responses
# ----------------------------------------------------------------------

def pattern(index):
    marker = "1101" + format(index, "08b") + "0100"
    return [int(bit) for bit in marker + "0011" * PATTERN_REPEATS]


def vectors(design, chains, seed, ports):
    generator = random.Random(seed)
    longest = max(chain["length"] for chain in chains.values())
    flush_length = len(pattern(0)) + longest
    flush = [[[0, 0, 0] for _ in chains] for _ in range(flush_length)]
    unload = [[[0, 0, 0] for _ in chains] for _ in range(longest)]

    # Flush pattern, then the state to capture from
    capture = Capture(design)
    shifted = {}
    for column, (index, chain) in enumerate(sorted(chains.items())):
        bits = pattern(index)
        length = chain["length"]
        for cycle, bit in enumerate(bits):
            flush[cycle][column][0] = bit
            flush[cycle + length][column][1] = bit ^ chain["inversion"]
            flush[cycle + length][column][2] = 1
        for position, cell in enumerate(chain["cells"]):
            shifted_bit = generator.randint(0, 1)
            flush[flush_length - 1 - position][column][0] = shifted_bit ^ cell["inversion"]
            library_cell = design.library[design.instances[cell["instance"]][0]]
            capture.state[cell["instance"]] = library_cell.state_after({"SE": 1, "SI": shifted_bit})
            shifted[cell["instance"]] = shifted_bit

    # Capture, then the unload from the last cell of each chain
    flops = [cell["instance"] for chain in chains.values() for cell in chain["cells"]]
    held = dict(ports, scan_en=0, **{clock: 0 for clock in CLOCKS if clock in design.ports})
    captured = capture.capture(held, flops)
    known = 0
    changed = 0
    for column, (index, chain) in enumerate(sorted(chains.items())):
        length = chain["length"]
        for position, cell in enumerate(chain["cells"]):
            library_cell = design.library[design.instances[cell["instance"]][0]]
            output = library_cell.output_values(captured[cell["instance"]])[library_cell.scan_output]
            cycle = length - 1 - position
            if output is not None:
                parity = chain["inversion"] ^ cell["inversion"] ^ library_cell.scan_inversion
                unload[cycle][column][1] = output ^ parity
                unload[cycle][column][2] = 1
                known += 1
                if output ^ library_cell.scan_inversion != shifted[cell["instance"]]:
                    changed += 1
    return flush, unload, known, changed


def write_vectors(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            # Per line: care, expected and stimulus words, last chain first
            words = ["".join(str(entry[part]) for entry in reversed(row)) for part in (2, 1, 0)]
            handle.write("".join(words) + "\n")


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def port_declarations(design):
    buses = {}
    for name, direction in design.ports.items():
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    return {base: (direction, max(bits) + 1 if bits else 0) for base, (direction, bits) in buses.items()}


def write_bench(path, top, design, chains, ports, flush_length, unload_length, data, period):
    declarations = port_declarations(design)
    count = len(chains)
    lines = []
    out = lines.append
    out("// ======================================================================")
    out("// scan_shift_tb.v")
    out("// Scan shift and capture test, written by scripts/scan_shift_bench.py")
    out("// ======================================================================")
    out("")
    out("`timescale 1ns/1ps")
    out("")
    out("module scan_shift_tb;")
    out("")
    for name, (direction, width) in sorted(declarations.items()):
        kind = "reg " if direction == "input" else "wire"
        range_text = f"[{width - 1}:0]" if width else ""
        out(f"  {kind} {range_text:10} {name};")
    out("")
    out(f"  {top} dut (")
    out(",\n".join(f"    .{name} ({name})" for name in sorted(declarations)))
    out("  );")
    out("")
    out(f"  localparam CHAINS = {count};")
    out(f"  reg [3*CHAINS-1:0] flush_vectors [0:{flush_length - 1}];")
    out(f"  reg [3*CHAINS-1:0] unload_vectors [0:{unload_length - 1}];")
    out("  reg [3*CHAINS-1:0] vector;")
    out("  reg [CHAINS-1:0]   sampled;")
    out("  integer cycle;")
    out("  integer chain;")
    out("  integer shift_errors [0:CHAINS-1];")
    out("  integer capture_errors [0:CHAINS-1];")
    out("  integer shift_checked [0:CHAINS-1];")
    out("  integer capture_checked [0:CHAINS-1];")
    out("")
    out("  // One tester clock on clk and hclk")
    out("  task pulse;")
    out("    begin")
    for clock in CLOCKS:
        if clock in declarations:
            out(f"      {clock} = 1'b1;")
    out(f"      #{period / 2:.3f};")
    for clock in CLOCKS:
        if clock in declarations:
            out(f"      {clock} = 1'b0;")
    out("    end")
    out("  endtask")
    out("")
    out("  // Sample before the edge, compare where the vector cares, then drive")
    out("  task shift_cycle(input integer phase);")
    out("    begin")
    out(f"      #{period / 4:.3f};")
    out("      sampled = scan_out;")
    out("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    out("        if (vector[2*CHAINS + chain]) begin")
    out("          if (phase == 0) shift_checked[chain] = shift_checked[chain] + 1;")
    out("          else capture_checked[chain] = capture_checked[chain] + 1;")
    out("          if (sampled[chain] !== vector[CHAINS + chain]) begin")
    out("            if (phase == 0) begin")
    out("              if (shift_errors[chain] < 4)")
    out("                $display(\"chain %0d: shift cycle %0d scan_out %b, expected %b\", chain, cycle,")
    out("                         sampled[chain], vector[CHAINS + chain]);")
    out("              shift_errors[chain] = shift_errors[chain] + 1;")
    out("            end else begin")
    out("              if (capture_errors[chain] < 4)")
    out("                $display(\"chain %0d: unload cycle %0d scan_out %b, expected %b\", chain, cycle,")
    out("                         sampled[chain], vector[CHAINS + chain]);")
    out("              capture_errors[chain] = capture_errors[chain] + 1;")
    out("            end")
    out("          end")
    out("        end")
    out("      end")
    out("      scan_in = vector[CHAINS-1:0];")
    out(f"      #{period / 4:.3f};")
    out("      pulse;")
    out("    end")
    out("  endtask")
    out("")
    out("  initial begin")
    out(f"    $readmemb(\"{data}/flush.mem\", flush_vectors);")
    out(f"    $readmemb(\"{data}/unload.mem\", unload_vectors);")
    out("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    out("      shift_errors[chain] = 0;")
    out("      capture_errors[chain] = 0;")
    out("      shift_checked[chain] = 0;")
    out("      capture_checked[chain] = 0;")
    out("    end")
    for name, (direction, width) in sorted(declarations.items()):
        if direction != "input" or name == "scan_in":
            continue
        if name in CLOCKS or name == "scan_en":
            value = "1'b1" if name == "scan_en" else "1'b0"
        elif width:
            bits = "".join(str(ports[f"{name}[{bit}]"]) for bit in reversed(range(width)))
            value = f"{width}'b{bits}"
        else:
            value = f"1'b{ports[name]}"
        out(f"    {name} = {value};")
    out("    scan_in = 0;")
    out("")
    out("    // Flush pattern out, capture state in")
    out(f"    for (cycle = 0; cycle < {flush_length}; cycle = cycle + 1) begin")
    out("      vector = flush_vectors[cycle];")
    out("      shift_cycle(0);")
    out("    end")
    out("")
    out("    // One capture edge with scan_en low")
    out(f"    #{period / 4:.3f};")
    out("    scan_en = 1'b0;")
    out(f"    #{period / 4:.3f};")
    out("    pulse;")
    out(f"    #{period / 4:.3f};")
    out("    scan_en = 1'b1;")
    out(f"    #{period / 4:.3f};")
    out("")
    out("    // Captured state out")
    out(f"    for (cycle = 0; cycle < {unload_length}; cycle = cycle + 1) begin")
    out("      vector = unload_vectors[cycle];")
    out("      shift_cycle(1);")
    out("    end")
    out("")
    for column, (index, chain) in enumerate(sorted(chains.items())):
        out(f"    $display(\"chain {index} cells {chain['length']} shift %0d bits %0d mismatches, "
            f"capture %0d cells %0d mismatches %s\", shift_checked[{column}], shift_errors[{column}], "
            f"capture_checked[{column}], capture_errors[{column}], "
            f"(shift_errors[{column}] == 0 && capture_errors[{column}] == 0 && shift_checked[{column}] > 0 "
            f"&& capture_checked[{column}] > 0) ? \"PASS\" : \"FAIL\");")
    out("    $finish;")
    out("  end")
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
    parser.add_argument("--chains", required=True, help="chain definitions of the level")
    parser.add_argument("--expect", type=int, required=True, help="chains the level must have")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--data", required=True, help="folder of the vector files")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    chains = read_definitions(arguments.chains)
    failed = False
    if sorted(chains) != list(range(arguments.expect)):
        print(f"chains {sorted(chains)} in {arguments.chains}, {arguments.expect} expected")
        failed = True
    if not chains:
        raise SystemExit("no chain in the chain definitions")

    library = read_library()
    design = Design(read_netlist(arguments.netlists), arguments.top, library)

    # The simulated netlist is traced as well, so that a difference from the
    # definitions is named here and not only seen in the simulation
    for index, chain in sorted(chains.items()):
        for cell in chain["cells"]:
            if cell["instance"] not in design.instances or not design.cell(cell["instance"]).scan:
                raise SystemExit(f"chain {index}: {cell['instance']} is no scan cell of the netlist")
        try:
            items, inversions = trace(design, chain["scan_in"], chain["scan_out"])
        except ValueError as error:
            print(f"chain {index}: trace stops, {error}")
            failed = True
            continue
        traced = [item[1] for item in items if item[0] == "cell"]
        listed = [cell["instance"] for cell in chain["cells"]]
        differs = next((position for position, (left, right) in enumerate(zip(traced, listed)) if left != right),
                       None if len(traced) == len(listed) else min(len(traced), len(listed)))
        if differs is not None:
            print(f"chain {index}: the netlist differs from the definitions at position {differs}")
            failed = True
        else:
            print(f"chain {index}: {len(traced)} cells and inversion {inversions % 2} from {chain['scan_in']} "
                  f"to {chain['scan_out']}, as defined")

    generator = random.Random(arguments.seed)
    ports = {}
    for name, direction in sorted(design.ports.items()):
        base = name.split("[", 1)[0]
        if direction != "input" or base in CLOCKS or base in ("scan_en", "scan_in"):
            continue
        ports[name] = HELD.get(base, generator.randint(0, 1))
    flush, unload, known, changed = vectors(design, chains, arguments.seed, ports)
    total = sum(chain["length"] for chain in chains.values())
    print(f"capture: {known} of {total} cells have a known captured value, {changed} of them change")

    os.makedirs(arguments.data, exist_ok=True)
    write_vectors(f"{arguments.data}/flush.mem", flush)
    write_vectors(f"{arguments.data}/unload.mem", unload)
    write_bench(arguments.bench, arguments.top, design, chains, ports, len(flush), len(unload),
                os.path.abspath(arguments.data), arguments.period)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

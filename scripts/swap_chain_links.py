#!/usr/bin/env python3
# ======================================================================
# swap_chain_links.py
# Netlist copy with two scan chain links swapped
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_definitions


# Span of one instance's statement in the netlist text
def statement_span(text, instance):
    written = re.escape("\\" + instance) + r"\s" if re.search(r"[^\w$]", instance) else re.escape(instance) + r"\b"
    match = re.search(r"^\s*\w+\s+" + written + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser(description="Give two cells of a chain each other's scan input net")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--positions", type=int, nargs=2, required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    chain = read_definitions(arguments.chains).get(arguments.chain)
    if chain is None:
        raise SystemExit(f"no chain {arguments.chain} in {arguments.chains}")
    names = [chain["cells"][position]["instance"] for position in arguments.positions]
    if any("/" in name for name in names):
        raise SystemExit(f"{names}: choose cells of the netlist's own level")

    text = open(arguments.netlist).read()
    spans = sorted((statement_span(text, name), name) for name in names)
    nets = []
    for (start, end), name in spans:
        found = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", text[start:end])
        if not found:
            raise SystemExit(f"{name} has no SI connection")
        nets.append((start + found.start(1), start + found.end(1), found.group(1)))

    # Replace from the end so that the first span keeps its offsets
    (first_start, first_end, first_net), (second_start, second_end, second_net) = nets
    text = text[:second_start] + first_net + text[second_end:]
    text = text[:first_start] + second_net + text[first_end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out}: {spans[0][1]} takes SI from {second_net}, {spans[1][1]} from {first_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

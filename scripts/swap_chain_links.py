#!/usr/bin/env python3
# ======================================================================
# swap_chain_links.py
# Netlist copy with scan chain links swapped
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
    parser = argparse.ArgumentParser(description="Give cells of a chain each other's scan input nets: two "
                                                 "cells swap theirs, and of three each takes the one before "
                                                 "it, which moves the middle cell ahead of the first where "
                                                 "they are neighbours")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--positions", required=True, help="positions in the chain, such as 100,110")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    chain = read_definitions(arguments.chains).get(arguments.chain)
    if chain is None:
        raise SystemExit(f"no chain {arguments.chain} in {arguments.chains}")
    positions = [int(position) for position in arguments.positions.split(",")]
    if len(positions) not in (2, 3) or max(positions) >= len(chain["cells"]):
        raise SystemExit(f"give two or three positions of chain {arguments.chain}")
    names = [chain["cells"][position]["instance"] for position in positions]
    if any("/" in name for name in names):
        raise SystemExit(f"{names}: choose cells of the netlist's own level")

    text = open(arguments.netlist).read()
    connections = []
    for name in names:
        start, end = statement_span(text, name)
        found = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", text[start:end])
        if not found:
            raise SystemExit(f"{name} has no SI connection")
        connections.append((start + found.start(1), start + found.end(1), found.group(1)))

    # Each cell takes the net of the cell before it, the first the last's
    nets = [connection[2] for connection in connections]
    taken = nets[-1:] + nets[:-1]
    for (start, end, old), new in sorted(zip(connections, taken), reverse=True):
        text = text[:start] + new + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    for name, new in zip(names, taken):
        print(f"{arguments.out}: {name} takes SI from {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

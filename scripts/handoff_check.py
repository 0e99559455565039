#!/usr/bin/env python3
# ======================================================================
# handoff_check.py
# Presence and content of every hand-off view
# ======================================================================

import argparse
import gzip
import os
import re
import sys

LEVELS = {"cfm_top": {"chains": 6, "modes": ("func", "scan_shift", "scan_capture", "mbist", "tap")},
          "cfm_slice": {"chains": 8, "modes": ("func", "scan_shift", "scan_capture", "mbist")}}
CORNERS = ("SS", "TT", "FF")
SLICES = 4


def head(path, size=65536):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read(size)


# Each view by name, with a pattern that its start must hold
def expected_views():
    views = {"cfm_top.gds": None, "cfm_top_tap.txt": r"^instruction\s+IDCODE\s+code"}
    for level, facts in LEVELS.items():
        views[f"{level}.lef"] = rf"^MACRO {level}\b"
        views[f"{level}.v"] = rf"^module {level}\b"
        views[f"{level}_chains.txt"] = r"^chain 0 scan_in "
        for corner in CORNERS:
            views[f"{level}_{corner}.lib"] = rf"^\s*library\s*\(\s*{level}_\w+\s*\)"
            views[f"{level}_{corner}_early.lib"] = rf"^\s*library\s*\(\s*{level}_\w+_min\s*\)"
            views[f"{level}_{corner}.spef"] = rf'^\*DESIGN "{level}"'
        for mode in facts["modes"]:
            views[f"sdc/{level}_{mode}.sdc"] = r"^create_clock "
    return views


def check_gds(path, errors):
    try:
        import klayout.db as db
    except ImportError:
        errors.append("the klayout Python module is missing, so the GDS is unchecked")
        return
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("cfm_top")
    slice_cell = layout.cell("cfm_slice")
    if top is None or slice_cell is None:
        errors.append(f"{path}: no cfm_top or no cfm_slice cell")
        return
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
    if placed != SLICES:
        errors.append(f"{path}: cfm_top places cfm_slice {placed} times, {SLICES} expected")
    cells = sum(1 for _ in slice_cell.each_inst())
    shapes = sum(slice_cell.shapes(layer).size() for layer in layout.layer_indexes())
    if cells == 0 or shapes == 0:
        errors.append(f"{path}: the cfm_slice cell holds {cells} instances and {shapes} shapes, "
                      "so the slice's layout is not merged")
    print(f"{path}: cfm_slice placed {placed} times, with {cells} instances and {shapes} shapes of its own")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    arguments = parser.parse_args()

    errors = []
    views = expected_views()
    for name, pattern in sorted(views.items()):
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{name} is missing or empty")
            continue
        if pattern and not re.search(pattern, head(path), re.M):
            errors.append(f"{name} does not hold '{pattern}' near its start")
    for level, facts in LEVELS.items():
        for mode in facts["modes"]:
            path = os.path.join(arguments.folder, f"sdc/{level}_{mode}.sdc")
            if os.path.isfile(path):
                text = open(path).read()
                if re.search(r"^\s*(source|read_sdc)\b", text, re.M):
                    errors.append(f"sdc/{level}_{mode}.sdc reads another file")
        path = os.path.join(arguments.folder, f"{level}_chains.txt")
        if os.path.isfile(path):
            chains = len(re.findall(r"^chain \d+ ", open(path).read(), re.M))
            if chains != facts["chains"]:
                errors.append(f"{level}_chains.txt defines {chains} chains, {facts['chains']} expected")
    extra = sorted(set(os.path.relpath(os.path.join(folder, name), arguments.folder)
                       for folder, _, names in os.walk(arguments.folder) for name in names)
                   - set(views) - {"MANIFEST"})
    if extra:
        errors.append(f"files outside the list: {', '.join(extra)}")
    gds = os.path.join(arguments.folder, "cfm_top.gds")
    if os.path.isfile(gds):
        check_gds(gds, errors)

    for error in errors:
        print(f"hand-off: {error}")
    if errors:
        print("HANDOFF FAIL")
        return 1
    print(f"HANDOFF PASS, {len(views)} views in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ======================================================================
# handoff_check.py
# Presence and content of every hand-off view
# ======================================================================

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

LEVELS = {"cfm_top": {"chains": 6, "modes": ("func", "scan_shift", "scan_capture", "mbist", "tap")},
          "cfm_slice": {"chains": 8, "modes": ("func", "scan_shift", "scan_capture", "mbist")}}
CORNERS = ("SS", "TT", "FF")
SLICES = 4

# The top's northeast keep-out is free of the block's routing on M1 to M7.
# Its side is a fifth of the die height rounded up to the row grid, with
# the fraction and the grid taken from the floorplan's own settings.
KEEPOUT_LAYERS = tuple(f"M{index}" for index in range(1, 8))
TOP_SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "cfm_top" / "settings.tcl"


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


def setting(name):
    match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", TOP_SETTINGS.read_text(), re.M)
    if not match:
        raise ValueError(f"{TOP_SETTINGS} does not set {name}")
    return float(match.group(1))


def lef_macro_shapes(path, macro):
    """SIZE of the macro and every rectangle of its pins and obstructions, by layer."""
    size, shapes, layer, inside = None, [], None, False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) < 4 or len(values) % 2:
                raise ValueError(f"{path} line {number}: unparsed shape: {line.strip()}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if size is None:
        raise ValueError(f"{path} has no SIZE for MACRO {macro}")
    return size, shapes


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def check_keepout(path, errors):
    try:
        (width, height), shapes = lef_macro_shapes(path, "cfm_top")
        fraction, grid = setting("keepout_fraction"), setting("height_grid")
    except (OSError, ValueError) as error:
        errors.append(f"keep-out unchecked: {error}")
        return
    side = grid * math.ceil(round(fraction * height / grid, 6))
    square = (width - side, height - side, width, height)
    for layer in KEEPOUT_LAYERS:
        rects = [rect for name, rect in shapes if name == layer]
        inside = [rect for rect in rects if min(rect[2], square[2]) - max(rect[0], square[0]) > 1e-6
                  and min(rect[3], square[3]) - max(rect[1], square[1]) > 1e-6]
        if inside:
            errors.append(f"{os.path.basename(path)}: {len(inside)} {layer} shapes reach into the keep-out "
                          f"({square[0]:.3f} {square[1]:.3f} {square[2]:.3f} {square[3]:.3f}), "
                          f"for example {' '.join(f'{value:.3f}' for value in inside[0])}")
            continue
        # Outside the square the abstract still closes the whole die
        closed = union_area(rects)
        if abs(closed - (width * height - side * side)) > 1.0:
            errors.append(f"{os.path.basename(path)}: {layer} closes {closed:.1f} um2 beside the keep-out, "
                          f"{width * height - side * side:.1f} um2 expected")
    print(f"{path}: keep-out {side:.2f} um square at {square[0]:.3f} {square[1]:.3f} checked on "
          f"{KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}")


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
    lef = os.path.join(arguments.folder, "cfm_top.lef")
    if os.path.isfile(lef):
        check_keepout(lef, errors)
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

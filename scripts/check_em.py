#!/usr/bin/env python3
"""Supply current density of every segment and via against a share of the technology's DC limit."""
import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

import layout_files

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="folder with NET.current.csv")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for macro outlines")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--share", type=float, default=0.4, help="share of the LEF limit allowed")
args = parser.parse_args()

TOLERANCE = 0.002
BUCKET = 20.0
# the solver joins a via to the nearest node of each layer, which can lie a few microns from its cuts
VIA_REACH = 5.0


def fail(message):
    print(f"check-em: FAIL {message}")
    sys.exit(1)


def bucket_keys(x1, y1, x2, y2):
    for column in range(math.floor(x1 / BUCKET), math.floor(x2 / BUCKET) + 1):
        for row in range(math.floor(y1 / BUCKET), math.floor(y2 / BUCKET) + 1):
            yield column, row


def index_boxes(items):
    grid = defaultdict(list)
    for item in items:
        layer, x1, y1, x2, y2 = item[:5]
        for key in bucket_keys(x1, y1, x2, y2):
            grid[(layer, key)].append(item)
    return grid


def nearby(grid, layer, x, y):
    column, row = math.floor(x / BUCKET), math.floor(y / BUCKET)
    found = set()
    for key in ((column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)):
        found.update(grid.get((layer, key), []))
    return found


def box_distance(item, x, y):
    return math.hypot(max(item[1] - x, 0, x - item[3]), max(item[2] - y, 0, y - item[4]))


def covering(grid, layer, x, y):
    key = (layer, (math.floor(x / BUCKET), math.floor(y / BUCKET)))
    return [item for item in grid.get(key, [])
            if item[1] - TOLERANCE <= x <= item[3] + TOLERANCE and item[2] - TOLERANCE <= y <= item[4] + TOLERANCE]


files = {net: Path(args.ir) / f"{net}.current.csv" for net in args.nets.split(",")}
missing = [str(path) for path in files.values() if not path.exists()]
if missing:
    fail(f"no current file yet: {', '.join(missing)} (the sign-off run's ir check writes them)")
if not Path(args.def_file).exists():
    fail(f"layout {args.def_file} is missing")

try:
    layers = layout_files.lef_layers(args.tech_lef)
    tech_vias = layout_files.lef_vias(args.tech_lef)
    tech_via_boxes = layout_files.lef_via_boxes(args.tech_lef)
    macros = layout_files.lef_macros(args.lef)
    text = Path(args.def_file).read_text()
    units = layout_files.def_units(text)
    def_vias, via_boxes = layout_files.def_vias(text, units)
    wires, placements = layout_files.special_wiring(text, units, set(files))
    components = layout_files.def_components(text, units)
except layout_files.Unreadable as problem:
    fail(str(problem))

by_name = {layer["name"]: layer for layer in layers}
order = [layer["name"] for layer in layers]
limits = {layer["name"]: layer["dc_limit"] for layer in layers if layer["dc_limit"] is not None}


def cut_between(first, second):
    low, high = sorted((order.index(first), order.index(second)))
    cuts = [name for name in order[low + 1:high] if by_name[name]["type"] == "CUT"]
    if len(cuts) != 1:
        fail(f"no single cut layer between {first} and {second}")
    return cuts[0]


cells = index_boxes([("cell", *layout_files.placed_box(component, macros)) for component in components.values()
                     if component[0] in macros])


def inside_cell(x, y):
    return bool(covering(cells, "cell", x, y))


worst = {}
skipped = defaultdict(int)
reach = 0.0
for net, path in files.items():
    # a via's own metal counts as wire, since the solver puts nodes on it
    via_items = []
    via_metal = []
    for name, x, y in placements[net]:
        counts = def_vias.get(name) or tech_vias.get(name)
        boxes = via_boxes.get(name) or tech_via_boxes.get(name)
        if counts is None or boxes is None:
            fail(f"{net}: via {name} is defined neither in the DEF nor in the technology LEF")
        known = [layer for layer in boxes if layer in by_name]
        cut = [layer for layer in known if by_name[layer]["type"] == "CUT"]
        metal = [boxes[layer] for layer in known if by_name[layer]["type"] == "ROUTING"]
        for layer in known:
            if by_name[layer]["type"] == "ROUTING":
                x1, y1, x2, y2 = boxes[layer]
                via_metal.append((layer, x + x1, y + y1, x + x2, y + y2, min(x2 - x1, y2 - y1)))
        # the solver may put the two ends of a via on different points of its metal
        if cut and metal:
            x1, y1 = min(box[0] for box in metal), min(box[1] for box in metal)
            x2, y2 = max(box[2] for box in metal), max(box[3] for box in metal)
            via_items.append((cut[0], x + x1, y + y1, x + x2, y + y2, counts[cut[0]], (name, x, y)))
    wire_grid = index_boxes(wires[net] + via_metal)
    via_grid = index_boxes(via_items)
    via_current = defaultdict(float)
    via_cuts = {}
    segments = 0

    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream), 1):
            if number == 1 and row and row[0].strip().startswith("Node0"):
                continue
            try:
                first, second = row[0].strip(), row[3].strip()
                x1, y1, x2, y2 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = float(row[6])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not read: {','.join(row)[:80]}")
            current = abs(current)
            segments += 1

            # wires
            if first == second:
                if first not in limits:
                    fail(f"{path}:{number}: layer {first} has no DC limit in the technology LEF")
                if x1 == x2 and y1 == y2:
                    continue
                horizontal = abs(y1 - y2) < abs(x1 - x2)
                shapes = [shape for shape in covering(wire_grid, first, x1, y1)
                          if shape[1] - TOLERANCE <= x2 <= shape[3] + TOLERANCE
                          and shape[2] - TOLERANCE <= y2 <= shape[4] + TOLERANCE]
                if not shapes:
                    if inside_cell(x1, y1) and inside_cell(x2, y2):
                        skipped[first] += 1
                        continue
                    fail(f"{path}:{number}: no {net} wire on {first} covers ({x1}, {y1}) to ({x2}, {y2})")
                width = max((shape[4] - shape[2]) if horizontal else (shape[3] - shape[1]) for shape in shapes)
                density = current * 1000.0 / width
                ratio = density / (args.share * limits[first])
                where = f"{net} {first} {width:.2f} um wide at ({x1:.1f}, {y1:.1f})"
                if ratio > worst.get(first, (0.0,))[0]:
                    worst[first] = (ratio, density, where)
                continue

            # vias, counted per cut of the via they pass through
            cut = cut_between(first, second)
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            matches = [(box_distance(item, *middle), math.dist(middle, item[6][1:]), item)
                       for item in nearby(via_grid, cut, *middle)]
            matches = [match for match in matches if match[0] <= VIA_REACH]
            if not matches:
                if inside_cell(x1, y1):
                    skipped[cut] += 1
                    continue
                fail(f"{path}:{number}: no {net} via on {cut} near ({x1}, {y1})")
            distance, _, item = min(matches)
            reach = max(reach, distance)
            via_current[(cut, item[6])] += current
            via_cuts[(cut, item[6])] = item[5]

    for (cut, (name, x, y)), current in via_current.items():
        if cut not in limits:
            fail(f"cut layer {cut} has no DC limit in the technology LEF")
        density = current * 1000.0 / via_cuts[(cut, (name, x, y))]
        ratio = density / (args.share * limits[cut])
        if ratio > worst.get(cut, (0.0,))[0]:
            worst[cut] = (ratio, density, f"{net} {name} ({via_cuts[(cut, (name, x, y))]} cuts) at ({x:.1f}, {y:.1f})")
    print(f"check-em: {net}: {segments} segments and vias read from {path}")
    if not segments:
        fail(f"{path} holds no segment")

print(f"check-em: limit {args.share:.0%} of the LEF DC current density")
print(f"{'layer':<10} {'worst':>8} {'density':>14}  where")
over = []
for name in order:
    if name in worst:
        ratio, density, where = worst[name]
        unit = "mA/um" if by_name[name]["type"] == "ROUTING" else "mA/cut"
        print(f"{name:<10} {ratio:8.3f} {density:8.4f} {unit:<6}  {where}")
        if ratio > 1.0:
            over.append(name)
print(f"check-em: every via connection lies within {reach:.2f} um of its via's metal")
for name, count in sorted(skipped.items()):
    print(f"check-em: note: {count} {name} connections inside cell, macro or pad outlines are the cells' own and not judged")
if over:
    fail(f"over the limit on {', '.join(over)}")
print("check-em: PASS")

#!/usr/bin/env python3
"""Signal and clock wiring above the top signal layer, outside the pad cells and bond pads, in a routed DEF."""
import argparse
import re
import sys
from pathlib import Path

import layout_files

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEFs of the pad cells and bond pads")
parser.add_argument("--top-layer", default="Metal5")
args = parser.parse_args()


def fail(message):
    print(f"check-top-layer: FAIL {message}")
    sys.exit(1)


def rotated(box, orientation):
    """A pin box given around its placement point, turned by the DEF orientation."""
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation.startswith("F"):
            x = -x
        turn = orientation[-1]
        corners.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x)}[turn])
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def inside(box, outlines):
    return any(box[0] >= x0 - 1e-6 and box[1] >= y0 - 1e-6 and box[2] <= x1 + 1e-6 and box[3] <= y1 + 1e-6
               for x0, y0, x1, y1 in outlines)


path = Path(args.def_file)
if not path.exists():
    fail(f"layout {path} is missing")
try:
    stack = [layer["name"] for layer in layout_files.lef_layers(args.tech_lef) if layer["type"] == "ROUTING"]
    if args.top_layer not in stack:
        fail(f"{args.top_layer} is no routing layer of {args.tech_lef}")
    above = set(stack[stack.index(args.top_layer) + 1:])
    tech_vias = layout_files.lef_vias(args.tech_lef)
    macros = layout_files.lef_macros(args.lef)
    text = path.read_text()
    units = layout_files.def_units(text)
    def_vias, _ = layout_files.def_vias(text, units)
    components = layout_files.def_components(text, units)
    nets = layout_files.def_section(text, "NETS")
    pins = layout_files.def_section(text, "PINS")
    special = layout_files.def_section(text, "SPECIALNETS") or ""
    if nets is None or pins is None:
        fail(f"{path} has no NETS or no PINS section")
except layout_files.Unreadable as problem:
    fail(f"{path}: {problem}")

pad_outlines = [layout_files.placed_box(component, macros) for component in components.values()
                if component[0] in macros and macros[component[0]]["class"] in ("PAD", "COVER")]
if not pad_outlines:
    fail("no pad cell or bond pad placed, so the pad outlines are unknown")
print(f"check-top-layer: {len(pad_outlines)} pad cells and bond pads, signals allowed on {stack[0]} to {args.top_layer}")

found = []

# routed signal and clock nets
count = 0
for entry in nets.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name:
        continue
    count += 1
    try:
        wires, vias = layout_files.net_routing(entry, units)
    except layout_files.Unreadable as problem:
        fail(f"{path}: net {name.group(1)}: {problem}")
    for layer, start, end, rule in wires:
        box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
        if layer in above and not inside(box, pad_outlines):
            found.append(f"{name.group(1)} wire on {layer} at ({start[0]:.3f}, {start[1]:.3f})")
    for via, x, y in vias:
        shapes = def_vias.get(via) or tech_vias.get(via)
        if shapes is None:
            fail(f"via {via} of net {name.group(1)} is defined neither in the DEF nor in the technology LEF")
        layers = above.intersection(shapes)
        if layers and not inside((x, y, x, y), pad_outlines):
            found.append(f"{name.group(1)} via {via} to {sorted(layers)[0]} at ({x:.3f}, {y:.3f})")

# wiring of signal nets kept as special nets
for entry in special.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name or re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
        continue
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", entry):
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if layer in above and not inside(box, pad_outlines):
            found.append(f"{name.group(1)} special wire on {layer} at ({x0:.3f}, {y0:.3f})")

# ports of signal nets
ports = 0
for entry in pins.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name or re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
        continue
    for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        for layer, a, b, c, d in shapes:
            if layer not in above:
                continue
            if not place:
                fail(f"port {name.group(1)} on {layer} has no placement")
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            x0, y0, x1, y1 = rotated((int(a) / units, int(b) / units, int(c) / units, int(d) / units), place.group(3))
            box = (x + x0, y + y0, x + x1, y + y1)
            if inside(box, pad_outlines):
                ports += 1
            else:
                found.append(f"port {name.group(1)} on {layer} at ({x:.3f}, {y:.3f}), outside every pad")

print(f"check-top-layer: {count} routed nets read, {ports} signal ports above {args.top_layer} lie on a pad or bond pad")
if found:
    for item in found[:20]:
        print(f"  {item}")
    fail(f"{len(found)} signal shapes above {args.top_layer} outside the pads")
print("check-top-layer: PASS")

#!/usr/bin/env python3
"""Feed points of the core supply nets at the core supply pads of a routed DEF, for the sign-off's [power] sources."""
import argparse
import re
import sys

PADS = {"sg13g2_IOPadVdd": ("VDD", "vdd"), "sg13g2_IOPadVss": ("VSS", "vss")}
LAYERS = ("TopMetal2", "TopMetal1")


def lef_pin_rects(path, master, pin):
    text = open(path).read()
    body = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.M | re.S).group(1)
    size = [float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()]
    block = re.search(rf"^\s*PIN {pin}\s*$(.*?)^\s*END {pin}\s*$", body, re.M | re.S).group(1)
    rects, layer = [], None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *[float(v) for v in words[1:5]]))
    return size, rects


def place(rect, size, origin, orient):
    """A rectangle of a cell's own frame in the die, for DEF placement at origin with orientation orient."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orient.startswith("F"):
            x = width - x
        base = orient[-1]
        if base == "N":
            point = (x, y)
        elif base == "S":
            point = (width - x, height - y)
        elif base == "W":
            point = (height - y, x)
        else:
            point = (y, width - x)
        turned.append(point)
    (ax, ay), (bx, by) = turned
    return min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--pad-row", type=float, default=320.0, help="depth of the pad ring from the die edge, um")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    pads = re.findall(r"^\s*- (\S+) (sg13g2_IOPadV(?:dd|ss)) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    wires = {}
    for entry in special.split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        if not name or name.group(1) not in ("VDD", "VSS"):
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            half = float(width) / units / 2
            x0, y0 = float(x0) / units, float(y0) / units
            x1 = x0 if x1 == "*" else float(x1) / units
            y1 = y0 if y1 == "*" else float(y1) / units
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            wires.setdefault(name.group(1), []).append((layer, box, [(x0, y0), (x1, y1)]))

    # Each pad feeds the grid at the nearest strap end inside the pad ring. On the west and east sides that is
    # a strap from the core ring to the pad rails, and on the north and south sides the pad's own feed.
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    band = args.pad_row

    def in_pad_ring(point):
        return min(point[0] - die[0], die[2] - point[0], point[1] - die[1], die[3] - point[1]) <= band
    sources = {"VDD": [], "VSS": []}
    for inst, master, x, y, orient in pads:
        net, pin = PADS[master]
        size, _ = lef_pin_rects(args.io_lef, master, pin)
        box = place((0.0, 0.0, size[0], size[1]), size, (float(x) / units, float(y) / units), orient)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        best = None
        for layer, wire, ends in wires.get(net, []):
            if layer not in LAYERS:
                continue
            for end in ends:
                if not in_pad_ring(end):
                    continue
                distance = abs(end[0] - centre[0]) + abs(end[1] - centre[1])
                if best is None or distance < best[0]:
                    best = (distance, layer, end[0], end[1])
        if best is None:
            print(f"supply-sources: no strap of {net} near {inst}", file=sys.stderr)
            return 1
        # sign-off takes feed points on TopMetal2 only, so a TopMetal1 feed is fed where it meets the ring
        if best[1] != "TopMetal2":
            rings = [box for layer, box, _ in wires[net]
                     if layer == "TopMetal2" and box[0] <= best[2] <= box[2] and box[2] - box[0] > box[3] - box[1]]
            if not rings:
                print(f"supply-sources: the {best[1]} feed of {inst} meets no {net} ring on TopMetal2", file=sys.stderr)
                return 1
            ring = min(rings, key=lambda box: abs((box[1] + box[3]) / 2 - best[3]))
            best = (best[0], "TopMetal2", best[2], (ring[1] + ring[3]) / 2)
        sources[net].append(f'["{best[1]}", {best[2]:.3f}, {best[3]:.3f}]')
    for net, points in sources.items():
        if len(points) != 6:
            print(f"supply-sources: {len(points)} {net} pads, not six", file=sys.stderr)
            return 1
        print(f"sources.{net} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

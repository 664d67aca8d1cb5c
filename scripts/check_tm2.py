#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines over long parallel runs (TM2.bR), on the final layout."""
import argparse
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or a DEF read with --lef and --layer-map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--layer-map")
parser.add_argument("--wide", type=float, default=5.0, help="lines wider than this, um")
parser.add_argument("--run", type=float, default=50.0, help="parallel runs longer than this, um")
parser.add_argument("--space", type=float, default=5.0, help="least space, um")
args = parser.parse_args()

# drawing, pin and fill shapes
TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]


def fail(message):
    print(f"check-tm2: FAIL {message}")
    sys.exit(1)


path = Path(args.layout)
if not path.exists():
    fail(f"layout {path} is missing")
layout = db.Layout()
options = db.LoadLayoutOptions()
if path.suffix.lower() == ".def":
    if not args.lef or not args.layer_map:
        fail("a DEF needs the technology LEF and the layer map")
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.map_file = str(Path(args.layer_map).resolve())
try:
    layout.read(str(path), options)
except RuntimeError as problem:
    fail(f"{path} not read: {problem}")
if len(layout.top_cells()) != 1:
    fail(f"{path} has {len(layout.top_cells())} top cells")
top = layout.top_cell()

metal = db.Region()
for layer, datatype in TOPMETAL2:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 shapes in {path}")

# an opening by half the width keeps the parts of lines that are wider than it
dbu = layout.dbu
half = int(round(args.wide / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half)
close = metal.space_check(int(round(args.space / dbu)), False, db.Region.Euclidian, None,
                          int(round(args.run / dbu)) + 1, None)


def on_wide(edge):
    """An edge borders a wide part when metal just beside its middle belongs to one."""
    middle = edge.bbox().center()
    length = max(edge.length(), 1)
    normal = db.Vector(int(round(2 * edge.dy() / length)), int(round(-2 * edge.dx() / length)))
    probes = db.Region()
    for point in (middle + normal, middle - normal):
        probes.insert(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    return not probes.interacting(wide).is_empty()


pairs = [pair for pair in close.each() if on_wide(pair.first) or on_wide(pair.second)]

# the closest long run beside a wide line, as the figure of the check
REACH = 4
nearby = metal.space_check(int(round(REACH * args.space / dbu)), False, db.Region.Euclidian, None,
                           int(round(args.run / dbu)) + 1, None)
distances = [pair.distance() * dbu for pair in nearby.each() if on_wide(pair.first) or on_wide(pair.second)]

print(f"check-tm2: {path}: {metal.count()} TopMetal2 shapes, {wide.count()} of them with parts wider than "
      f"{args.wide:g} um")
for pair in pairs[:10]:
    box = pair.bbox()
    print(f"check-tm2: {pair.distance() * dbu:.3f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to "
          f"({box.right * dbu:.1f}, {box.top * dbu:.1f})")
if distances:
    print(f"check-tm2: closest long run beside a wide line: {min(distances):.3f} um")
else:
    print(f"check-tm2: no long run beside a wide line within {REACH * args.space:g} um")
if pairs:
    fail(f"{len(pairs)} places under {args.space:g} um beside a line wider than {args.wide:g} um over more than "
         f"{args.run:g} um")
print("check-tm2: PASS")

#!/usr/bin/env python3
"""Two streams compared layer by layer: every layer but the ones that a change may use must be the same."""
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--changed", default="", help="GDS layer numbers that may differ, all datatypes, comma-separated")
parser.add_argument("--only", default="", help="compare only these GDS layer numbers")
args = parser.parse_args()
changed = {int(number) for number in args.changed.split(",") if number}
only = {int(number) for number in args.only.split(",") if number}

start = time.time()
layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"stream layers: FAIL {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
store = db.DeepShapeStore()
differing = []
compared = 0
for layer, datatype in keys:
    if layer in changed or (only and layer not in only):
        continue
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        top = layout.top_cells()[0]
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    compared += 1
    difference = regions[0] ^ regions[1]
    count = difference.count()
    if count:
        differing.append((layer, datatype, count))
print(f"stream layers: {compared} layers compared in {time.time() - start:.0f} s, layers {sorted(changed)} left out")
for layer, datatype, count in differing:
    print(f"stream layers: FAIL {layer}/{datatype} differs in {count} pieces")
if not compared:
    sys.exit("stream layers: FAIL no layer compared")
if differing:
    sys.exit(1)
print("stream layers: PASS")

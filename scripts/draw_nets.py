#!/usr/bin/env python3
"""A small PNG of the die with its macros and the wires of two groups of nets, from flow/net_shapes.tcl."""
import argparse
import struct
import sys
import zlib

import numpy

COLOURS = {"die": (40, 40, 40), "macro": (200, 200, 200), "net1": (230, 120, 0), "net2": (0, 90, 220)}

parser = argparse.ArgumentParser()
parser.add_argument("shapes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=400)
parser.add_argument("--pen", type=int, default=2, help="least width of a drawn wire in pixels")
args = parser.parse_args()

rows = [line.split() for line in open(args.shapes) if line.strip()]
dies = [row for row in rows if row[0] == "die"]
if len(dies) != 1 or not any(row[0].startswith("net") for row in rows):
    sys.exit(f"draw_nets: {args.shapes} needs one die and some wires")
x0, y0, x1, y1 = map(int, dies[0][2:])
scale = args.width / (x1 - x0)
height = int((y1 - y0) * scale)
image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, pen=1, outline=False):
    left, bottom, right, top = ((int(box[0]) - x0) * scale, (int(box[1]) - y0) * scale,
                                (int(box[2]) - x0) * scale, (int(box[3]) - y0) * scale)
    left, right = int(left), max(int(right), int(left) + pen)
    row_top, row_bottom = height - max(int(top), int(bottom) + pen), height - int(bottom)
    if outline:
        image[row_top:row_bottom, left:left + 1] = colour
        image[row_top:row_bottom, right - 1:right] = colour
        image[row_top:row_top + 1, left:right] = colour
        image[row_bottom - 1:row_bottom, left:right] = colour
    else:
        image[max(row_top, 0):row_bottom, left:right] = colour


fill(dies[0][2:], COLOURS["die"], outline=True)
for kind in ("macro", "net1", "net2"):
    for row in rows:
        if row[0] == kind:
            fill(row[2:], COLOURS[kind], pen=args.pen if kind != "macro" else 1, outline=kind == "macro")

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"draw_nets: {args.png}, {args.width} by {height} pixels")

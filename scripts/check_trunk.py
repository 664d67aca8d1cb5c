#!/usr/bin/env python3
"""Width of the clock trunk from its pad to the first branch, on the routed layout."""
import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

import layout_files

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", default=[], help="pad and cell LEFs")
parser.add_argument("--port", default="core_clk")
parser.add_argument("--factor", type=float, default=2.0, help="least width over the layer's minimum")
args = parser.parse_args()

TOLERANCE = 0.0005


def fail(message):
    print(f"check-trunk: FAIL {message}")
    sys.exit(1)


def key(layer, point):
    return (layer, round(point[0], 3), round(point[1], 3))


path = Path(args.def_file)
if not path.exists():
    fail(f"layout {path} is missing")
try:
    layers = {layer["name"]: layer for layer in layout_files.lef_layers(args.tech_lef)}
    tech_vias = layout_files.lef_vias(args.tech_lef)
    macros = layout_files.lef_macros(args.lef)
    text = path.read_text()
    units = layout_files.def_units(text)
    def_vias, _ = layout_files.def_vias(text, units)
    rules = layout_files.def_rules(text, units)
    components = layout_files.def_components(text, units)

    # the pad of the port, and the net that leaves it toward the core
    port_net = layout_files.find_net(text, ("PIN", args.port))
    if port_net is None:
        fail(f"no net on port {args.port}")
    pads = [name for name, pin in layout_files.net_pins(port_net)
            if name != "PIN" and layout_files.find_net(text, (name, "p2c")) is not None]
    if len(pads) != 1:
        fail(f"no single input pad on {args.port}")
    pad = pads[0]
except layout_files.Unreadable as problem:
    fail(f"{path}: {problem}")


def width_of(layer, rule, net_rule):
    if rule == "taper" or (rule is None and (net_rule is None or layer not in rules.get(net_rule, {}))):
        return layers[layer]["width"]
    return rules[net_rule if rule is None else rule][layer]


def net_graph(wires, vias, net_rule):
    """Wires split wherever another wire or via lands on them, as a graph of nodes (layer, x, y)."""
    points = defaultdict(set)
    for layer, start, end, rule in wires:
        points[layer].update([start, end])
    for name, x, y in vias:
        shapes = def_vias.get(name) or tech_vias.get(name)
        if shapes is None:
            fail(f"via {name} is defined neither in the DEF nor in the technology LEF")
        for layer in shapes:
            if layers.get(layer, {}).get("type") == "ROUTING":
                points[layer].add((x, y))
    edges = defaultdict(set)
    pieces = {}
    for layer, start, end, rule in wires:
        inner = sorted((point for point in points[layer]
                        if min(start[0], end[0]) - TOLERANCE <= point[0] <= max(start[0], end[0]) + TOLERANCE
                        and min(start[1], end[1]) - TOLERANCE <= point[1] <= max(start[1], end[1]) + TOLERANCE
                        and abs((end[0] - start[0]) * (point[1] - start[1])
                                - (end[1] - start[1]) * (point[0] - start[0])) < 1e-6),
                       key=lambda point: math.dist(start, point))
        for first, second in zip(inner, inner[1:]):
            if key(layer, first) == key(layer, second):
                continue
            a, b = key(layer, first), key(layer, second)
            edges[a].add(b)
            edges[b].add(a)
            pieces[frozenset((a, b))] = (layer, first, second, width_of(layer, rule, net_rule), rule)
    for name, x, y in vias:
        shapes = def_vias.get(name) or tech_vias.get(name)
        metals = [layer for layer in shapes if layers.get(layer, {}).get("type") == "ROUTING"]
        for first, second in zip(metals, metals[1:]):
            a, b = key(first, (x, y)), key(second, (x, y))
            edges[a].add(b)
            edges[b].add(a)
    return edges, pieces


def box_distance(box, node):
    x1, y1, x2, y2 = box
    return math.hypot(max(x1 - node[1], 0, node[1] - x2), max(y1 - node[2], 0, node[2] - y2))


def is_buffer(master):
    """A buffer or inverter: one signal input and one output."""
    pins = macros.get(master, {}).get("pins", {})
    directions = sorted(pins.values())
    return directions == ["INPUT", "OUTPUT"]


def output_pin(master):
    return next(pin for pin, direction in macros[master]["pins"].items() if direction == "OUTPUT")


# the trunk runs from the pad through nets of one load, each a buffer or an inverter, to the first net with
# more loads, which counts only up to its first fork
trunk = []
visited = []
driver, driver_pin, entry = pad, "p2c", layout_files.find_net(text, (pad, "p2c"))
while True:
    try:
        wires, vias = layout_files.net_routing(entry, units)
    except layout_files.Unreadable as problem:
        fail(f"{path}: {problem}")
    net_name = entry.split()[1]
    visited.append(net_name)
    net_rule = entry.split("NONDEFAULTRULE")[1].split()[0] if "NONDEFAULTRULE" in entry else None
    loads = [(name, pin) for name, pin in layout_files.net_pins(entry) if (name, pin) != (driver, driver_pin)]
    print(f"check-trunk: net {net_name} (rule {net_rule or 'default'}) from {driver}/{driver_pin} to "
          f"{', '.join(f'{name}/{pin}' for name, pin in loads[:4])}{' and more' if len(loads) > 4 else ''}")
    if not wires:
        fail(f"net {net_name} has no routed wires in {path}")
    edges, pieces = net_graph(wires, vias, net_rule)

    if len(loads) == 1:
        walked = list(pieces.values())
        print(f"check-trunk: one load, all {len(walked)} pieces belong to the trunk")
    else:
        if driver not in components or components[driver][0] not in macros:
            fail(f"no LEF outline for {driver}")
        driver_box = layout_files.placed_box(components[driver], macros)
        ends = [node for node, near in edges.items() if len(near) == 1]
        if not ends:
            fail(f"net {net_name} has no wire end")
        start = min(ends, key=lambda node: box_distance(driver_box, node))
        walked = []
        previous, node = None, start
        while True:
            ahead = [near for near in edges[node] if near != previous]
            if previous is not None and len(edges[node]) != 2:
                break
            if len(ahead) != 1:
                break
            following = ahead[0]
            if frozenset((node, following)) in pieces:
                walked.append(pieces[frozenset((node, following))])
            previous, node = node, following
            if len(walked) > len(pieces):
                fail(f"net {net_name} routes in a loop")
        ending = "a fork" if len(edges[node]) > 2 else "a pin"
        print(f"check-trunk: {len(loads)} loads, the trunk ends at {ending} on {node[0]} at ({node[1]}, {node[2]})")
    trunk.extend((net_name, *piece) for piece in walked)

    if len(loads) != 1:
        break
    load, load_pin = loads[0]
    if load == "PIN" or load not in components or not is_buffer(components[load][0]):
        print(f"check-trunk: the trunk ends at {load}/{load_pin}")
        break
    driver, driver_pin = load, output_pin(components[load][0])
    entry = layout_files.find_net(text, (driver, driver_pin))
    if entry is None:
        print(f"check-trunk: {driver}/{driver_pin} drives no net, the trunk ends there")
        break

narrow, short = [], 0
print(f"{'net':<24} {'layer':<10} {'length':>9} {'width':>7} {'needed':>7}  piece")
for net_name, layer, first, second, width, rule in trunk:
    length = math.dist(first, second)
    needed = args.factor * layers[layer]["min_width"]
    # a piece shorter than the width asked for is a wire end or a via landing, not a run of wire
    verdict = "short" if length < needed else ("narrow" if width < needed - TOLERANCE else "ok")
    short += verdict == "short"
    print(f"{net_name:<24} {layer:<10} {length:9.3f} {width:7.3f} {needed:7.3f}  ({first[0]:.3f}, {first[1]:.3f}) to "
          f"({second[0]:.3f}, {second[1]:.3f}){' tapered' if rule == 'taper' else ''} {verdict}")
    if verdict == "narrow":
        narrow.append(f"{net_name} {layer} {length:.2f} um at {width:.2f} um")
total = sum(math.dist(first, second) for _, _, first, second, _, _ in trunk)
print(f"check-trunk: {len(visited)} nets, {len(trunk)} pieces, {total:.1f} um, {short} shorter than the width asked for")
if not trunk:
    fail("no wire between the pad and the first branch")
if narrow:
    fail(f"under {args.factor:g} times the minimum width: {'; '.join(narrow)}")
print("check-trunk: PASS")

"""Readers for the technology LEF and the DEF, as the project's own checks need them."""
import re
from collections import defaultdict


class Unreadable(Exception):
    pass


def lef_layers(path):
    """Layers in stack order: name, type, width, min width, DC current limit."""
    layers = []
    current = None
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1], "type": None, "width": None, "min_width": None, "dc_limit": None}
            layers.append(current)
        elif current and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            current = None
        elif current and words[0] == "TYPE":
            current["type"] = words[1]
        elif current and words[0] == "WIDTH" and words[2:] == [";"]:
            current["width"] = float(words[1])
        elif current and words[0] == "MINWIDTH" and words[2:] == [";"]:
            current["min_width"] = float(words[1])
        elif current and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise Unreadable(f"{path}: DCCURRENTDENSITY of {current['name']} in a form not read: {line.strip()}")
            try:
                current["dc_limit"] = float(words[2])
            except ValueError:
                raise Unreadable(f"{path}: DCCURRENTDENSITY of {current['name']} in a form not read: {line.strip()}")
    for layer in layers:
        if layer["min_width"] is None:
            layer["min_width"] = layer["width"]
    return layers


def lef_vias(path):
    """Fixed vias of the technology LEF: name -> {layer: shape count}."""
    vias = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        layer = None
        cuts = defaultdict(int)
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                cuts[layer] += 1
        vias[name] = dict(cuts)
    return vias


def lef_macros(paths):
    """Macro sizes, classes and signal pin directions from cell LEFs."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if not use or use.group(1) in ("SIGNAL", "CLOCK"):
                    pins[pin] = direction.group(1) if direction else ""
            if size:
                macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                                "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def def_units(text):
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise Unreadable("DEF has no UNITS DISTANCE MICRONS")
    return float(match.group(1))


def def_vias(text, units):
    """Vias of the DEF: name -> {layer: shape count}, and name -> {layer: bounding box in um}."""
    vias, boxes = {}, {}
    section = def_section(text, "VIAS") or ""
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1)
        counts = defaultdict(int)
        shapes = {}
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", entry):
                raise Unreadable(f"via {name}: ORIGIN, OFFSET and PATTERN are not read")
            bottom, cut, top = layers.groups()
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = [int(value) for value in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry)
            spacing = [int(value) for value in spacing.groups()] if spacing else [0, 0]
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
            enclosure = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
            width = columns * size[0] + (columns - 1) * spacing[0]
            height = rows * size[1] + (rows - 1) * spacing[1]
            counts.update({bottom: 1, cut: rows * columns, top: 1})
            for layer, extra_x, extra_y in ((cut, 0, 0), (bottom, *enclosure[:2]), (top, *enclosure[2:])):
                shapes[layer] = (-(width / 2 + extra_x), -(height / 2 + extra_y), width / 2 + extra_x,
                                 height / 2 + extra_y)
        for layer, *corners in re.findall(
                r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            counts[layer] += 1
            x1, y1, x2, y2 = (int(value) for value in corners)
            old = shapes.get(layer, (x1, y1, x2, y2))
            shapes[layer] = (min(old[0], x1, x2), min(old[1], y1, y2), max(old[2], x1, x2), max(old[3], y1, y2))
        vias[name] = dict(counts)
        boxes[name] = {layer: tuple(value / units for value in box) for layer, box in shapes.items()}
    return vias, boxes


def lef_via_boxes(path):
    """Fixed vias of the technology LEF: name -> {layer: bounding box in um}."""
    boxes = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        layer = None
        shapes = {}
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                old = shapes.get(layer, (x1, y1, x2, y2))
                shapes[layer] = (min(old[0], x1, x2), min(old[1], y1, y2), max(old[2], x1, x2), max(old[3], y1, y2))
        boxes[name] = shapes
    return boxes


def def_components(text, units):
    """Placed components: name -> master, origin in um, orientation."""
    components = {}
    section = def_section(text, "COMPONENTS") or ""
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if match and place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                                          place.group(3))
    return components


def placed_box(component, macros):
    master, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def special_wiring(text, units, nets):
    """Wires and vias of the named special nets.

    Returns, per net, a list of (layer, x1, y1, x2, y2, width) wire rectangles in um and a list of
    (via name, x, y) placements. A point list that cannot be read raises Unreadable.
    """
    wires = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    section = def_section(text, "SPECIALNETS")
    if section is None:
        raise Unreadable("DEF has no SPECIALNETS")
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or name.group(1) not in nets:
            continue
        net = name.group(1)
        for statement in re.split(r"\+\s*(?=ROUTED|FIXED|COVER|SHIELD)|\bNEW\b", entry)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words and words[0] in ("ROUTED", "FIXED", "COVER"):
                words = words[1:]
            if words and words[0] == "SHIELD":
                words = words[2:]
            if not words:
                continue
            if words[0] == "+" and len(words) > 1 and words[1] in ("RECT", "POLYGON"):
                words = words[1:]
            if words[0] == "RECT":
                layer = words[1]
                x1, y1, x2, y2 = (int(words[index]) / units for index in (3, 4, 7, 8))
                wires[net].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2),
                                   min(abs(x2 - x1), abs(y2 - y1))))
                continue
            if words[0] == "POLYGON":
                raise Unreadable(f"{net}: POLYGON wiring is not read")
            layer, width = words[0], int(words[1]) / units
            index = 2
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
            points = []
            last = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0]) / units
                    y = last[1] if values[1] == "*" else int(values[1]) / units
                    last = (x, y)
                    points.append(last)
                    index = close + 1
                elif word in ("DO",):
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]) / units, int(words[index + 6]) / units
                    via_name, via_x, via_y = vias[net].pop()
                    for column in range(count_x):
                        for row in range(count_y):
                            vias[net].append((via_name, via_x + column * step_x, via_y + row * step_y))
                    index += 7
                elif word == "+" or word == "MASK":
                    index += 2
                elif re.fullmatch(r"-?\d+", word):
                    raise Unreadable(f"{net}: stray number {word} in {statement.strip()[:80]}")
                else:
                    if last is None:
                        raise Unreadable(f"{net}: via {word} without a point")
                    vias[net].append((word, last[0], last[1]))
                    index += 1
            for start, end in zip(points, points[1:]):
                half = width / 2
                wires[net].append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half, width))
    return wires, vias


def def_rules(text, units):
    """Non-default rules of the DEF: name -> {layer: width in um}."""
    rules = {}
    section = def_section(text, "NONDEFAULTRULES") or ""
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            rules[name.group(1)] = {layer: int(width) / units
                                    for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return rules


def find_net(text, pin):
    """The entry of the net, regular or special, that holds a component pin, given as (component, pin)."""
    needle = re.compile(rf"\(\s*{re.escape(pin[0])}\s+{re.escape(pin[1])}\s*\)")
    for name in ("NETS", "SPECIALNETS"):
        section = def_section(text, name)
        if section is None:
            raise Unreadable(f"DEF has no {name}")
        for entry in section.split(";"):
            if needle.search(entry.split("+")[0]):
                return entry
    return None


def net_pins(entry):
    head = entry.split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def net_routing(entry, units):
    """Wires and vias of one regular net.

    Wires are (layer, start, end, rule) with rule 'taper', a taper rule's name, or None for the
    net's own rule. Vias are (name, x, y). Patches (RECT) are left out.
    """
    wires, vias = [], []
    for statement in re.split(r"\+\s*(?=ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            words = words[1:]
        if not words:
            continue
        if words[0].startswith("+"):
            break
        layer = words[0]
        index = 1
        rule = None
        if index < len(words) and words[index] == "TAPER":
            rule = "taper"
            index += 1
        elif index < len(words) and words[index] == "TAPERRULE":
            rule = words[index + 1]
            index += 2
        if index < len(words) and words[index] == "STYLE":
            index += 2
        last = None
        points = []
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                last = (x, y)
                points.append(last)
                index = close + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                raise Unreadable(f"virtual point in {statement.strip()[:80]}")
            elif word == "MASK":
                index += 2
            elif word == "+":
                break
            elif re.fullmatch(r"-?\d+", word):
                raise Unreadable(f"stray number {word} in {statement.strip()[:80]}")
            else:
                if last is None:
                    raise Unreadable(f"via {word} without a point in {statement.strip()[:80]}")
                vias.append((word, last[0], last[1]))
                index += 1
        for start, end in zip(points, points[1:]):
            wires.append((layer, start, end, rule))
    return wires, vias

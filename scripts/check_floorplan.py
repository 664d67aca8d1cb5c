#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of the plan."""
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = float(os.environ.get("FLOORPLAN_CHECK_UTILIZATION", "52"))
UTILIZATION_TOLERANCE = 0.5
ORIENTATIONS = {"N", "FS"}
PIN_HALO = 10.0
HALO = 40.0
SIGNAL_LAYERS = ("Metal2", "Metal5")
CHAINS = 2
BALANCE = 0.05
MAX_PADS_PER_SIDE = 20
SIDES = [
    ("west", r"smp_.*"),
    ("east", r"mdm_.*"),
    ("north", r"(core|if|ring)_clk|(core|if|ring)_rst_n|ring_.*"),
    ("south", r"test_mode|scan_.*|bist_.*"),
]
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PINS_DOWN = [r".*u_coef.*", r".*u_hist_[2367]\b.*"]
PINS_UP = [r".*u_hist_[0145]\b.*", r".*u_wb_[01]\b.*", r".*u_ers\b.*"]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        components[name.replace("\\", "")] = {
            "master": master,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(v) / units for v in halo.groups()) if halo else None,
        }
    nets = {}
    sections = re.findall(r"\n(?:SPECIAL)?NETS \d+ ;(.*?)\nEND (?:SPECIAL)?NETS", text, re.S)
    for entry in ";\n".join(sections).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins]
    return die, components, nets


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def synthesized_cell_area(path, sizes):
    masters = re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", open(path).read(), re.M)
    return sum(sizes[m][0] * sizes[m][1] for m in masters
               if m in sizes and not m.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")))


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def main():
    def_path, config_path, netlist_path = sys.argv[1:4]
    final = "--final" in sys.argv[4:]
    flow = settings(config_path)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef")]
                      + [os.path.join(sram, name) for name in os.listdir(sram)])
    die, components, nets = read_def(def_path)
    core = [float(v) for v in os.environ.get("CORE_AREA", "").split()] if os.environ.get("CORE_AREA") else None

    macros = {name: c for name, c in components.items() if c["master"].startswith("RM_IHPSG13_")}
    pads = {name: c for name, c in components.items() if c["master"].startswith("sg13g2_IOPad")}
    cells = {name: c for name, c in components.items()
             if name not in macros and name not in pads and c["at"] and c["master"] in sizes
             and not c["master"].startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill", "sg13g2_decap"))}

    # core from the rows
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", open(def_path).read())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read()).group(1))
    left = min(float(r[0]) for r in rows) / units
    bottom = min(float(r[1]) for r in rows) / units
    right = max((float(r[0]) + int(r[2]) * float(r[4])) for r in rows) / units
    top = max(float(r[1]) for r in rows) / units + 3.78
    core_width, core_height = right - left, top - bottom
    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # utilization and square core
    if float(flow.get("UTILIZATION", "0")) != UTILIZATION:
        fail(f"flow utilization {flow.get('UTILIZATION')}%, not {UTILIZATION:g}%")
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    synthesized = synthesized_cell_area(netlist_path, sizes)
    if "FINAL_CELL_AREA" not in flow:
        fail("the flow settings have no FINAL_CELL_AREA")
        finished = synthesized
    else:
        finished = float(flow["FINAL_CELL_AREA"])
    planned_side = math.sqrt((finished + macro_area) / (UTILIZATION / 100.0))
    print(f"cells {synthesized:.0f} um2 synthesized, {finished:.0f} um2 in the finished layout by the flow settings")
    if abs(core_width - planned_side) > 1.0 or abs(core_height - planned_side) > 3.78 + 1.0:
        fail(f"core {core_width:.2f} x {core_height:.2f} um is not the square of {planned_side:.2f} um for {UTILIZATION:g}%")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization {utilization:.2f}% now ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), core sized for {UTILIZATION:g}%")
    if utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.2f}% is over the {UTILIZATION:g}% the core was sized for")
    if final and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"final utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION:g}%")

    # macros: count, orientation, pins to the logic, halos, keep-outs, grid
    if len(macros) != 12:
        fail(f"{len(macros)} macros, not 12")
    keepouts = []
    for name, macro in sorted(macros.items()):
        if macro["orient"] not in ORIENTATIONS:
            fail(f"macro {name} is {macro['orient']}, not R0 or MX")
        if any(re.fullmatch(p, name) for p in PINS_DOWN) and macro["orient"] != "N":
            fail(f"macro {name} should have its pins down (R0)")
        if any(re.fullmatch(p, name) for p in PINS_UP) and macro["orient"] != "FS":
            fail(f"macro {name} should have its pins up (MX)")
        # the halo is in the macro's own frame, whose bottom edge holds the pins
        wanted = (HALO, PIN_HALO, HALO, HALO)
        if macro["halo"] != wanted:
            fail(f"macro {name} has halo {macro['halo']}, not {wanted} (left, bottom, right, top in its own frame)")
        x0, y0, x1, y1 = box(macro, sizes)
        if any(abs(v * 200 - round(v * 200)) > 1e-6 for v in (x0, y0)):
            fail(f"macro {name} is off the manufacturing grid")
        if x0 < left - 1e-6 or y0 < bottom - 1e-6 or x1 > right + 1e-6 or y1 > top + 1e-6:
            fail(f"macro {name} lies outside the core")
        halo_left, below, halo_right, above = macro["halo"] or (0, 0, 0, 0)
        if macro["orient"] == "FS":
            below, above = above, below
        keepouts.append((name, x0 - halo_left, y0 - below, x1 + halo_right, y1 + above))
    # Rows must stop at every keep-out. Global placement may still leave a cell's edge over one, but no centre.
    for row in rows:
        rx0, ry0 = float(row[0]) / units, float(row[1]) / units
        rx1, ry1 = rx0 + int(row[2]) * float(row[4]) / units, ry0 + 3.78
        for name, x0, y0, x1, y1 in keepouts:
            if rx0 < x1 - 1e-6 and rx1 > x0 + 1e-6 and ry0 < y1 - 1e-6 and ry1 > y0 + 1e-6:
                fail(f"row at ({rx0:.2f}, {ry0:.2f}) enters the keep-out of {name}")
    blockages = [tuple(float(v) / units for v in match) for match in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(def_path).read())]
    for name, x0, y0, x1, y1 in keepouts:
        covered = any(b[0] <= max(x0, left) + 1e-6 and b[1] <= max(y0, bottom) + 1e-6
                      and b[2] >= min(x1, right) - 1e-6 and b[3] >= min(y1, top) - 1e-6 for b in blockages)
        if not covered:
            fail(f"no placement blockage covers the keep-out of {name}")
    inside = 0
    for cell in cells.values():
        cx0, cy0, cx1, cy1 = box(cell, sizes)
        centre = ((cx0 + cx1) / 2, (cy0 + cy1) / 2)
        inside += any(x0 < centre[0] < x1 and y0 < centre[1] < y1 for name, x0, y0, x1, y1 in keepouts)
    print(f"{inside} cells of the global placement lie in keep-outs, which legalization clears")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = box(macros[first], sizes), box(macros[second], sizes)
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros {first} and {second} overlap")

    # pads: sides, slots, supplies
    width, height = die[2] - die[0], die[3] - die[1]

    def side_of(component):
        x0, y0, x1, y1 = box(component, sizes)
        gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        return min(gaps, key=gaps.get)

    port_pad = {}
    for net, pins in nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        pad_pins = [inst for inst, pin in pins if inst in pads and pin == "pad"]
        for port in ports:
            if pad_pins:
                port_pad[port] = pad_pins[0]
    for port in sorted(port_pad):
        expected = next((side for side, pattern in SIDES if re.fullmatch(pattern, port)), None)
        found = side_of(pads[port_pad[port]])
        if expected != found:
            fail(f"port {port} has its pad on the {found} side, not the {expected}")
    if len(port_pad) != 52:
        fail(f"{len(port_pad)} signal pads, not 52")
    by_side = defaultdict(list)
    for name, pad in pads.items():
        by_side[side_of(pad)].append(pad)
    for side in ("west", "east", "north", "south"):
        kinds = defaultdict(int)
        for pad in by_side[side]:
            if pad["master"] in SUPPLY_PADS:
                kinds[SUPPLY_PADS[pad["master"]]] += 1
        print(f"{side}: {len(by_side[side])} pads, supplies {dict(sorted(kinds.items()))}")
        if len(by_side[side]) > MAX_PADS_PER_SIDE:
            fail(f"{len(by_side[side])} pads on the {side} side, more than {MAX_PADS_PER_SIDE}")
        if not kinds:
            fail(f"no supply pad on the {side} side")
    supplies = defaultdict(int)
    for pad in pads.values():
        if pad["master"] in SUPPLY_PADS:
            supplies[SUPPLY_PADS[pad["master"]]] += 1
    if dict(supplies) != {"VDD": 6, "VSS": 6, "IOVDD": 6, "IOVSS": 6}:
        fail(f"supply pads {dict(supplies)}, not six of each")
    west = sorted(by_side["west"], key=lambda pad: pad["at"][1])
    if "smp_ready" in port_pad and pads[port_pad["smp_ready"]] is not west[0]:
        fail("smp_ready is not on the lowest west slot")
    north = sorted(by_side["north"], key=lambda pad: pad["at"][0])
    if "if_clk" in port_pad:
        slot = north.index(pads[port_pad["if_clk"]])
        if abs(slot - (len(north) - 1) / 2.0) > 1.0:
            fail(f"if_clk is on north slot {slot} of {len(north)}, not mid-north")

    # routing layers for signals
    layers = (flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        fail(f"signals route on {layers[0]} to {layers[1]}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    # scan chains
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain_flops = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    if plain_flops:
        fail(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    def repeater(inst):
        master = components.get(inst, {}).get("master", "")
        # hold repair puts delay cells on scan paths in the routed layout
        return "X" if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) else "Y" if master.startswith("sg13g2_inv_") else None

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        start = port_pad.get(f"scan_in[{chain}]")
        end = port_pad.get(f"scan_out[{chain}]")
        if not start or not end:
            fail(f"chain {chain} has no scan pads")
            continue
        net = net_of.get((start, "p2c"))
        length = 0
        while net is not None:
            pins = list(nets[net])
            buffered = [inst for inst, pin in pins if pin == "A" and repeater(inst)]
            while buffered:
                inst = buffered.pop()
                for load in nets.get(net_of.get((inst, repeater(inst))), []):
                    pins.append(load)
                    if load[1] == "A" and repeater(load[0]):
                        buffered.append(load[0])
            following = [inst for inst, pin in pins if pin == "SCD" and inst in scan_flops]
            latch = [inst for inst, pin in pins if pin == "D" and components.get(inst, {}).get("master") == "sg13g2_dllrq_1"]
            if (end, "c2p") in pins and not following:
                break
            if len(following) == 1 and following[0] not in seen:
                seen.add(following[0])
                length += 1
                net = net_of.get((following[0], "Q"))
            elif len(latch) == 1:
                net = net_of.get((latch[0], "Q"))
            else:
                fail(f"chain {chain} breaks after {length} flops on net {net}")
                net = None
        else:
            continue
        lengths.append(length)
        print(f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
    if len(lengths) == CHAINS:
        if seen != scan_flops:
            fail(f"{len(scan_flops - seen)} scan flops are on no chain")
        if max(lengths) and (max(lengths) - min(lengths)) / max(lengths) > BALANCE:
            fail(f"chains of {lengths} flops differ by more than {BALANCE:.0%}")

    if failures:
        print(f"floorplan check: {len(failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

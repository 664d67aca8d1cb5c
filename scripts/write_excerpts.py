#!/usr/bin/env python3
"""Worst paths, clock arrivals, supply drop, EM and trunk widths of one sign-off run, as a plain-text excerpt."""
import argparse
import hashlib
import os
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the run signed off")
parser.add_argument("--latency", action="append", default=[], help="CORNER=FILE from clock_latency.tcl")
parser.add_argument("--supply-volts", default="1.08", help="core supply of the power corner")
parser.add_argument("--em-log", required=True)
parser.add_argument("--trunk-log", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"excerpts: FAIL {message}")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


signoff = Path(args.signoff)
report = json.loads(read(signoff / "report.json"))
try:
    checks, figures = report["checks"], report["figures"]
except KeyError as missing:
    fail(f"{signoff / 'report.json'} has no {missing}")


def items(check):
    if check not in checks:
        fail(f"report.json has no check {check}")
    return {item["name"]: item["text"] for item in checks[check]["items"]}


def item_match(check, found, name, pattern):
    if name not in found:
        fail(f"report.json has no {check} item {name}")
    match = re.match(pattern, found[name])
    if not match:
        fail(f"{check} item {name} not read: {found[name]}")
    return match


def figure(name):
    if name not in figures:
        fail(f"report.json has no figure {name}")
    return figures[name]


lines = [args.title, ""]

# the layout must be the one signed off
# an ECO's run also reads the base layout's DEF, so the input is found by its path
signed = [digest for name, digest in report.get("inputs", {}).items()
          if os.path.normpath(name) == os.path.normpath(args.def_file)]
if len(signed) != 1:
    fail(f"report.json does not name {args.def_file} among its inputs")
if not Path(args.def_file).is_file():
    fail(f"{args.def_file} is missing")
if hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest() != signed[0]:
    fail(f"{args.def_file} is not the DEF that the sign-off run read")


# worst paths
def path_blocks(path):
    blocks = []
    for block in read(path).split("Startpoint: ")[1:]:
        start = re.match(r"(\S+)\s*\((.*?)\)", block, re.S)
        end = re.search(r"^Endpoint: (\S+)\s*\((.*?)\)", block, re.M | re.S)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        arrival = block.find("data arrival time")
        if not (start and end and slack and arrival > 0):
            fail(f"{path}: path from {block.split()[0]} not read")
        rows = re.findall(r"^\s.*?[\^v] (\S+) \((\S+)\)\s*$", block[:arrival], re.M)
        clocks = [re.search(r"clocked by (\S+?)\)?$", text.replace("\n", " ").strip()) for text in (start[2], end[2])]
        blocks.append({"start": start[1], "end": end[1], "slack": float(slack[1]), "rows": rows,
                       "clocks": [clock[1] if clock else "none" for clock in clocks]})
    if not blocks:
        fail(f"{path} holds no path")
    return blocks


def units(block):
    """Hierarchy above each named instance of the data path, in path order."""
    seen = []
    started = False
    for pin, cell in block["rows"]:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        started = started or instance == block["start"]
        if not started:
            continue
        if "." in instance:
            unit = instance.rsplit(".", 1)[0]
        elif cell.startswith("sg13g2_IOPad"):
            unit = "pads"
        elif instance in (block["start"], block["end"]) and cell != "in" and cell != "out":
            unit = "top level"
        else:
            continue
        if unit not in seen:
            seen.append(unit)
    if not started:
        fail(f"startpoint {block['start']} not found in its own path")
    return seen


slack_items = items("slack")
corners = list(dict.fromkeys(name.split("/")[2] for name in slack_items if name.count("/") == 2))
modes = list(dict.fromkeys(name.split("/")[1] for name in slack_items if name.count("/") == 2))
lines += ["Worst paths", "", "Slack, start and end are the sign-off's (report.json, check slack); the units and clocks",
          "are read from the path in timing/MODE/CORNER/setup.rpt or hold.rpt of the same run.", ""]
lines.append(f"{'mode':<7} {'corner':<16} {'check':<13} {'slack ns':>9}  path")
for mode in modes:
    for corner in corners:
        for side, roles, report_file in (("setup", ("setup", "output_setup"), "setup.rpt"),
                                         ("hold", ("hold", "output_hold"), "hold.rpt")):
            found = []
            for role in roles:
                name = f"{role}/{mode}/{corner}"
                match = item_match("slack", slack_items, name, r"(-?[\d.e+-]+) ns \(at least [^)]*\), (\S+) to (\S+)$")
                found.append((float(match[1]), role, match[2], match[3]))
            slack, role, start_pin, end_pin = min(found)
            recorded = figure(f"{side}_slack_{mode}_{corner}_ns")
            # items carry five significant digits, the figures six decimals and the reports four
            tolerance = max(6e-4, 1e-4 * abs(recorded))
            if abs(recorded - slack) > tolerance:
                fail(f"{side} slack of {mode} at {corner}: item {slack} against figure {recorded}")
            rpt = signoff / "timing" / mode / corner / report_file
            start = start_pin.rsplit("/", 1)[0] if "/" in start_pin else start_pin
            end = end_pin.rsplit("/", 1)[0] if "/" in end_pin else end_pin
            blocks = [block for block in path_blocks(rpt)
                      if block["start"] == start and block["end"] == end and abs(block["slack"] - recorded) <= tolerance]
            if not blocks:
                fail(f"{rpt} holds no path {start} to {end} at {slack} ns")
            block = blocks[0]
            crossed = " > ".join(units(block)) or "top level only"
            lines.append(f"{mode:<7} {corner:<16} {role:<13} {recorded:9.4f}  {start_pin} to {end_pin}")
            lines.append(f"{'':<49}clocks {block['clocks'][0]} to {block['clocks'][1]}, units {crossed}")
lines.append("")

# clock gating checks
lines += ["Clock gating checks", "",
          "Worst setup and hold slack at the enable (GATE) pins of the clock gates, from the slack lines of",
          "timing/MODE/CORNER/sta.tsv of the same run, with the number of gates timed.", ""]
lines.append(f"{'mode':<7} {'corner':<16} {'gates':>5} {'setup ns':>9} {'hold ns':>8}  worst setup, worst hold")
for mode in modes:
    for corner in corners:
        table = signoff / "timing" / mode / corner / "sta.tsv"
        worst = {}
        gates = {}
        for row in read(table).splitlines():
            fields = row.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"{table}: line not read: {row}")
            if not fields[5].endswith("/GATE"):
                continue
            if fields[2] not in ("setup", "hold"):
                fail(f"{table}: line not read: {row}")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{table}: line not read: {row}")
            gates.setdefault(fields[2], set()).add(fields[5])
            if fields[2] not in worst or slack < worst[fields[2]][0]:
                worst[fields[2]] = (slack, fields[5].rsplit("/", 1)[0])
        if set(worst) != {"setup", "hold"} or len(gates["setup"]) != len(gates["hold"]):
            fail(f"{table} does not time setup and hold at the same clock gates")
        lines.append(f"{mode:<7} {corner:<16} {len(gates['setup']):5} {worst['setup'][0]:9.4f} {worst['hold'][0]:8.4f}"
                     f"  {worst['setup'][1]}, {worst['hold'][1]}")
lines.append("")

# clock arrivals
lines += ["Clock arrivals", "",
          "Arrival of each clock's rising edge at the clock pins of its registers, latches and SRAMs, in one timing",
          "session per corner on the final DEF with the sign-off run's parasitics (parasitics/CORNER.spef), the",
          "functional constraints and no derates. Skew is the latest arrival less the earliest. The SRAMs' clock",
          "pins are shown apart from the registers and latches, since the clock script clocks them early.", ""]
lines.append(f"{'clock':<9} {'pins of':<10} {'corner':<16} {'pins':>5} {'min ns':>7} {'max ns':>7} {'skew ns':>8}  earliest, latest")
clocks = [match[1] for match in (re.fullmatch(r"period_(\w+)_ns", name) for name in figures) if match]
if not clocks:
    fail("report.json has no period_CLOCK_ns figure")
sessions = dict(entry.split("=", 1) for entry in args.latency)
if set(sessions) != set(corners):
    fail(f"clock arrivals given for {', '.join(sorted(sessions)) or 'no corner'}, sign-off timed {', '.join(corners)}")
for clock in clocks:
    for corner in corners:
        text = read(sessions[corner])
        if not text.rstrip().endswith("end"):
            fail(f"{sessions[corner]} ends early")
        sinks = []
        for row in text.splitlines():
            words = row.split()
            if words[:1] == ["sink"] and len(words) == 4 and words[1] == clock:
                try:
                    sinks.append((float(words[3]), words[2]))
                except ValueError:
                    fail(f"{sessions[corner]}: line not read: {row}")
            elif words[:1] not in (["sink"], ["unclocked"], ["end"]) or (words[:1] == ["sink"] and len(words) != 4):
                fail(f"{sessions[corner]}: line not read: {row}")
        if not sinks:
            fail(f"{sessions[corner]} has no clock pin of {clock}")
        srams = [sink for sink in sinks if sink[1].endswith(".u_mem/A_CLK")]
        for kind, group in (("registers", [sink for sink in sinks if sink not in srams]), ("SRAMs", srams)):
            if not group:
                continue
            early, late = min(group), max(group)
            lines.append(f"{clock:<9} {kind:<10} {corner:<16} {len(group):5} {early[0]:7.3f} {late[0]:7.3f}"
                         f" {late[0] - early[0]:8.3f}  {early[1]}, {late[1]}")
unclocked = {row for corner in corners for row in read(sessions[corner]).splitlines() if row.startswith("unclocked")}
lines += ["", f"Clock pins that no clock reaches in the functional mode: {len(unclocked)}.",
          f"Sign-off's own figures for comparison (report.json): clock_latency_ns {figure('clock_latency_ns'):.3f},"
          f" clock_skew_ns {figure('clock_skew_ns'):.3f}.", ""]

# supply drop
ir_items = items("ir")
power_items = items("power")
if "total" not in power_items:
    fail("report.json has no power item total")
lines += ["Supply drop", "",
          "Static drop from the sign-off's ir check (report.json, and ir/RAIL.voltage.csv for the worst node), at",
          f"the power of its power check, {figure('power_mw'):.2f} mW (power_mw; the check reads {power_items['total']}).",
          ""]
lines.append(f"{'rail':<5} {'drop':>22}  worst node")
for rail in RAILS:
    name = f"drop/{rail}"
    match = item_match("ir", ir_items, name, r"([\d.]+) % \(at most [^)]*\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")
    nodes = []
    path = signoff / "ir" / f"{rail}.voltage.csv"
    for number, row in enumerate(read(path).splitlines()[1:], 2):
        fields = row.split(",")
        try:
            nodes.append((float(fields[5]), fields[0], fields[2], float(fields[3]), float(fields[4])))
        except (ValueError, IndexError):
            fail(f"{path}:{number}: line not read: {row[:80]}")
    if not nodes:
        fail(f"{path} holds no node")
    extreme = min(nodes)[0] if rail == "VDD" else max(nodes)[0]
    worst = [node for node in nodes if node[1] == match[3] and abs(node[0] - extreme) < 1e-6]
    # The file lists a node under one of its instances, often a filler, while sign-off names the nearest
    # logic cell. That cell stands only if sign-off's drop is the file's worst to its printed precision.
    drop_mv = 1000.0 * ((float(args.supply_volts) - extreme) if rail == "VDD" else extreme)
    if not worst and abs(drop_mv - float(match[2])) < 0.006:
        x, y = float(match[4]), float(match[5])
        layer = min((abs(node[3] - x) + abs(node[4] - y), node[2]) for node in nodes if abs(node[0] - extreme) < 1e-6)[1]
        worst = [(extreme, match[3], layer, x, y)]
    if not worst:
        fail(f"{path}: {match[3]}, named by sign-off, is not at the worst voltage {extreme} V")
    volts, instance, layer, x, y = worst[0]
    lines.append(f"{rail:<5} {match[2] + ' mV (' + match[1] + '%)':>22}  {instance} on {layer} at ({x:.2f}, {y:.2f}) um,"
                 f" {volts:.6f} V")
lines.append("")

# current density, from the project's check-em
em = read(args.em_log)
rows = re.findall(r"^(\w+)\s+([\d.]+)\s+([\d.]+) (mA/um|mA/cut)\s+(.+)$", em, re.M)
verdict = re.search(r"^check-em: (PASS|FAIL.*)$", em, re.M)
if "check-em: limit" not in em or not rows or not verdict:
    fail(f"{args.em_log} holds no table and verdict of check-em")
limit = re.search(r"^check-em: limit (.*)$", em, re.M)[1]
lines += ["Current density", "",
          f"Worst segment or via of each layer, as the ratio to the allowed density ({limit}), from",
          f"check-em on the sign-off run's ir/VDD.current.csv and ir/VSS.current.csv. check-em: {verdict[1]}.", ""]
lines.append(f"{'layer':<10} {'ratio':>6} {'density':>16}  where")
lines += [f"{layer:<10} {float(ratio):6.3f} {density:>9} {unit:<6}  {where}" for layer, ratio, density, unit, where in rows]
lines.append("")

# trunk, from the project's check-trunk
trunk = read(args.trunk_log)
pieces = re.findall(r"^(\S+)\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\(.*\)(?: tapered)? (ok|narrow|short)$", trunk, re.M)
verdict = re.search(r"^check-trunk: (PASS|FAIL.*)$", trunk, re.M)
if not pieces or not verdict:
    fail(f"{args.trunk_log} holds no piece table and verdict of check-trunk")
lines += ["Core clock trunk", "",
          f"Pieces from the core_clk pad to the first fork, from check-trunk on the final DEF. check-trunk: {verdict[1]}.",
          "Pieces shorter than the width asked for are wire ends and via landings, left out of the narrowest width.", ""]
lines.append(f"{'net':<24} {'layer':<10} {'length um':>10} {'narrowest um':>13} {'needed um':>10} {'ends':>5}")
summary = {}
for net, layer, length, width, needed, verdict_word in pieces:
    entry = summary.setdefault((net, layer), [0.0, None, float(needed), 0])
    entry[0] += float(length)
    if verdict_word == "short":
        entry[3] += 1
    else:
        entry[1] = float(width) if entry[1] is None else min(entry[1], float(width))
for (net, layer), (length, narrowest, needed, ends) in summary.items():
    width = "none" if narrowest is None else f"{narrowest:.3f}"
    lines.append(f"{net:<24} {layer:<10} {length:10.1f} {width:>13} {needed:10.3f} {ends:5}")
for net in re.findall(r"^check-trunk: net (\S+) ", trunk, re.M):
    if not any(key[0] == net for key in summary):
        lines.append(f"{net:<24} no wire between its driver and its first fork")

Path(args.out).write_text("\n".join(lines) + "\n")
print(f"excerpts: written to {args.out}")

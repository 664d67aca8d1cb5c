#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, with the activity of its register clock nets."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
parser.add_argument("--session", required=True, help="folder written by power_breakdown.tcl on that run")
parser.add_argument("--clock-nets", help="TSV of every register clock net, written as well")
args = parser.parse_args()

TOLERANCE_MW = 0.01
OTHER = "top, other"
CLOCK_TREE = "clock tree"
PADS = "pads"


def fail(message):
    print(f"power breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    return lines


def value(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text} is not a number")


def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number} not read: {line[:80]}")
        rows.append(dict(zip(columns, fields)))
    return rows


signoff = Path(args.signoff)
session = Path(args.session)

# sign-off run
report_path = signoff / "report.json"
try:
    figures = json.loads("\n".join(read_lines(report_path)))["figures"]
except (ValueError, KeyError, TypeError):
    fail(f"{report_path} has no figures")
for name in ("power_mw", "bench_power_from_ns", "bench_power_to_ns"):
    if name not in figures:
        fail(f"{report_path} has no figure {name}")
power_mw = figures["power_mw"]

instances_path = signoff / "power" / "instances.tsv"
instances = {}
for row in read_table(instances_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
    if row["instance"] in instances:
        fail(f"{instances_path} lists {row['instance']} twice")
    instances[row["instance"]] = (row["cell"], value(row["total_w"], instances_path))

unannotated_path = signoff / "power" / "unannotated.txt"
unannotated = {line.replace("\\", "").replace("/", ".") for line in read_lines(unannotated_path)}

# The array lines are read, and the rest must be the one loop that applies them to the pins.
activity_path = signoff / "activity" / "activity.tcl"
activity = {}
setter = []
for number, line in enumerate(read_lines(activity_path), 1):
    match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
    if match and not setter:
        activity[match.group(1)] = (value(match.group(2), activity_path), value(match.group(3), activity_path))
    elif line.startswith("foreach ") or setter:
        setter.append(line)
    else:
        fail(f"{activity_path} line {number} not read: {line[:80]}")
setter = "\n".join(setter)
if "sta::set_power_pin_activity" not in setter or setter.count("{") != setter.count("}"):
    fail(f"{activity_path} does not end with the loop that sets the pin activities")

# session
registers_path = session / "registers.tsv"
registers = {}
for row in read_table(registers_path, ["instance", "cell", "total_w", "clock_pin_w"]):
    registers[row["instance"]] = (value(row["total_w"], registers_path), value(row["clock_pin_w"], registers_path))

pins_path = session / "pins.tsv"
pins = defaultdict(dict)
for row in read_table(pins_path, ["cell", "pin", "direction", "clock"]):
    pins[row["cell"]][row["pin"]] = (row["direction"], row["clock"] == "1")


def tokens(text, path):
    pattern = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                         r"|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+)|([(),;.\[\]{}:=])", re.S)
    position = 0
    for match in pattern.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        escaped, word, number, mark = match.groups()
        if escaped:
            yield "name", escaped[1:]
        elif word:
            yield "name", word
        elif number:
            yield "number", number
        elif mark:
            yield "mark", mark
    if position != len(text):
        fail(f"{path} not read at: {text[position:position + 80]}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.stream = tokens("\n".join(read_lines(path)), path)
        self.token = next(self.stream, ("end", ""))
        self.cells = {}
        self.connections = {}
        self.aliases = {}

    def advance(self):
        token = self.token
        self.token = next(self.stream, ("end", ""))
        return token

    def expect(self, kind, text=None):
        token = self.advance()
        if token[0] != kind or (text is not None and token[1] != text):
            fail(f"{self.path}: expected {text or kind}, found {token[1] or 'the end'}")
        return token[1]

    def accept(self, text):
        if self.token in (("mark", text), ("name", text)):
            self.advance()
            return True
        return False

    def net(self):
        if self.token[0] == "number":
            self.advance()
            return None
        name = self.expect("name")
        if self.accept("["):
            name += f"[{self.expect('number')}]"
            self.expect("mark", "]")
        return name

    def expression(self):
        if self.accept("{"):
            nets = self.expression()
            while self.accept(","):
                nets += self.expression()
            self.expect("mark", "}")
            return nets
        return [self.net()]

    def declaration(self):
        if self.accept("["):
            self.expect("number")
            self.expect("mark", ":")
            self.expect("number")
            self.expect("mark", "]")
        self.expect("name")
        while self.accept(","):
            self.expect("name")
        self.expect("mark", ";")

    def instance(self, cell):
        name = self.expect("name")
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        self.cells[name] = cell
        connections = self.connections[name] = []
        self.expect("mark", "(")
        while not self.accept(")"):
            self.expect("mark", ".")
            pin = self.expect("name")
            self.expect("mark", "(")
            nets = [] if self.token == ("mark", ")") else self.expression()
            self.expect("mark", ")")
            connections += [(pin, net) for net in nets if net is not None]
            if not self.accept(","):
                self.expect("mark", ")")
                break
        self.expect("mark", ";")

    def read(self):
        self.expect("name", "module")
        self.expect("name")
        self.expect("mark", "(")
        while not self.accept(")"):
            self.expect("name")
            self.accept(",")
        self.expect("mark", ";")
        while not self.accept("endmodule"):
            kind, word = self.advance()
            if kind != "name":
                fail(f"{self.path}: unexpected {word or 'end'}")
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                target = self.net()
                self.expect("mark", "=")
                source = self.net()
                self.expect("mark", ";")
                self.aliases[target] = source
            else:
                self.instance(word)
        if self.token[0] != "end":
            fail(f"{self.path}: more than one module")
        return self

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


netlist = Netlist(session / "netlist.v").read()
cells = netlist.cells

# the netlist, the sign-off's table and the session must name the same instances with the same power
if set(cells) != set(instances):
    table_only = sorted(set(instances) - set(cells))
    netlist_only = sorted(set(cells) - set(instances))
    fail(f"{instances_path} and the netlist differ: {len(table_only)} instances only in the table {table_only[:3]}, "
         f"{len(netlist_only)} only in the netlist {netlist_only[:3]}")
for name, cell in cells.items():
    if instances[name][0] != cell:
        fail(f"{name} is {instances[name][0]} in {instances_path} and {cell} in the netlist")
for name, (total, clock_pin) in registers.items():
    if name not in instances:
        fail(f"register {name} of {registers_path} is not in {instances_path}")
    if abs(total - instances[name][1]) > 1e-6 * abs(total) + 1e-15:
        fail(f"{name}: {total} W in the session, {instances[name][1]} W in {instances_path}")


def power(name):
    return instances[name][1]


def kind_of(name, cell):
    if name in registers:
        return "register"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith("sg13g2_IOPad") or re.fullmatch(r"sg13g2_(Filler\d+|Corner)|bondpad_\w+", cell):
        return "pad"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "gate"
    if any(clock for _, clock in pins[cell].values()):
        fail(f"{name} ({cell}) has a clock pin but is not in {registers_path}")
    if cell.startswith("sg13g2_"):
        return "standard"
    fail(f"{name}: cell {cell} belongs to no group")


kinds = {name: kind_of(name, cell) for name, cell in cells.items()}

# connectivity
drivers = defaultdict(list)
loads = defaultdict(list)
for name, connections in netlist.connections.items():
    for pin, net in connections:
        # bond pads have a layout view but no timing view
        if cells[name] not in pins and kinds[name] == "pad":
            continue
        if pin not in pins[cells[name]]:
            fail(f"{name}: {cells[name]} has no pin {pin} in {pins_path}")
        net = netlist.resolve(net)
        direction = pins[cells[name]][pin][0]
        if direction in ("output", "bidirect", "tristate"):
            drivers[net].append((name, pin))
        if direction in ("input", "bidirect"):
            loads[net].append((name, pin))


def single_driver(net):
    found = [driver for driver in drivers[net] if kinds[driver[0]] != "pad" or driver[1] == "p2c"]
    return found[0] if len(found) == 1 else None


def input_net(name, pin=None):
    for connected, net in netlist.connections[name]:
        if connected == pin or (pin is None and pins[cells[name]][connected][0] == "input"):
            return netlist.resolve(net)
    return None


def outputs(name):
    return [netlist.resolve(net) for pin, net in netlist.connections[name] if pins[cells[name]][pin][0] == "output"]


def is_physical(name):
    return not any(direction == "output" for direction, _ in pins[cells[name]].values())


def is_repeater(name):
    directions = [direction for direction, _ in pins[cells[name]].values()]
    return kinds[name] == "standard" and directions.count("input") == 1 and directions.count("output") == 1


# Clock nets are traced back from every clock pin through repeaters and clock gates to their pad.
clock_tree = {name for name in cells if re.match(r"clk(buf|load)", name)}
clock_nets = {}


def trace_clock(net):
    trail = []
    while net not in clock_nets:
        trail.append(net)
        driver = single_driver(net)
        if driver is None:
            fail(f"clock net {net} has no single driver")
        source = driver[0]
        if kinds[source] == "pad":
            found = (source, None)
            break
        clock_tree.add(source)
        if kinds[source] == "gate":
            found = (trace_clock(input_net(source, "CLK"))[0], source)
            break
        if not is_repeater(source):
            fail(f"clock net {net} is driven by {source} ({cells[source]}), not by a repeater, gate or pad")
        net = input_net(source)
    else:
        found = clock_nets[net]
    for net in trail:
        clock_nets[net] = found
    return found


register_sinks = defaultdict(int)
for name, connections in netlist.connections.items():
    if kinds[name] not in ("register", "gate", "macro"):
        continue
    for pin, net in connections:
        if pins[cells[name]][pin][1]:
            net = netlist.resolve(net)
            trace_clock(net)
            if kinds[name] == "register":
                register_sinks[net] += 1
if sum(register_sinks.values()) != len(registers):
    fail(f"{len(registers)} registers but {sum(register_sinks.values())} connected register clock pins")

# by group
group = defaultdict(float)
for name, kind in kinds.items():
    if kind == "register":
        group["register clock pins"] += registers[name][1]
        group["register internal"] += power(name) - registers[name][1]
    elif kind == "gate":
        group["clock gates"] += power(name)
    elif name in clock_tree:
        group["clock tree"] += power(name)
    elif kind == "macro":
        group["macros"] += power(name)
    elif kind == "pad":
        group["pads"] += power(name)
    else:
        group["combinational"] += power(name)
total_mw = sum(group.values()) * 1e3
if abs(total_mw - power_mw) > TOLERANCE_MW:
    fail(f"the groups add up to {total_mw:.3f} mW, the sign-off run to {power_mw:.3f} mW")


# by unit
def unit_of(name):
    match = re.match(r"(u_core\.[A-Za-z_][A-Za-z0-9_]*)\.", name)
    if match:
        return match.group(1)
    return "u_core" if name.startswith("u_core.") else None


unit_names = sorted({unit_of(name) or OTHER for name, kind in kinds.items() if kind in ("register", "macro", "gate")})
unit_bits = {unit: 1 << index for index, unit in enumerate(unit_names)}
PORT = 1 << len(unit_names)

successors = {}
for name, kind in kinds.items():
    if kind != "standard":
        continue
    found = []
    for net in outputs(name):
        for load, _ in loads[net]:
            if kinds[load] in ("register", "macro", "gate"):
                found.append(unit_bits[unit_of(load) or OTHER])
            elif kinds[load] == "pad":
                found.append(PORT)
            else:
                found.append(load)
    successors[name] = found

# forward walk in post order, each cell once; an edge back into a cell in progress adds nothing
reached = {}
loops = 0
for start in successors:
    if start in reached or start in clock_tree or unit_of(start) or is_physical(start):
        continue
    pending = {start: 0}
    stack = [(start, iter(successors[start]))]
    while stack:
        name, following = stack[-1]
        for item in following:
            if isinstance(item, int):
                pending[name] |= item
            elif item in reached:
                pending[name] |= reached[item]
            elif item in pending:
                loops += 1
            else:
                pending[item] = 0
                stack.append((item, iter(successors[item])))
                break
        else:
            stack.pop()
            reached[name] = pending.pop(name)
            if stack:
                pending[stack[-1][0]] |= reached[name]

units = defaultdict(lambda: defaultdict(float))
counts = defaultdict(int)
for name, kind in kinds.items():
    unit = unit_of(name) or OTHER
    if kind == "register":
        units[unit]["registers"] += 1
        units[unit]["clock pins"] += registers[name][1]
        units[unit]["register internal"] += power(name) - registers[name][1]
    elif kind == "macro":
        units[unit]["macros"] += power(name)
    elif kind == "pad":
        units[PADS]["total"] += power(name)
    elif kind == "gate" or name in clock_tree:
        units[CLOCK_TREE]["total"] += power(name)
    elif unit_of(name):
        units[unit]["combinational"] += power(name)
        counts["named"] += 1
    elif is_physical(name):
        units[OTHER]["combinational"] += power(name)
        counts["physical"] += 1
    else:
        targets = [unit for unit in unit_names if reached[name] & unit_bits[unit]]
        counts["walked"] += 1
        if not targets:
            counts["ports" if reached[name] & PORT else "nothing"] += 1
            targets = [OTHER]
        elif len(targets) > 1:
            counts["shared"] += 1
        for target in targets:
            units[target]["combinational"] += power(name) / len(targets)
for unit, parts in units.items():
    if unit not in (PADS, CLOCK_TREE):
        parts["total"] = parts["clock pins"] + parts["register internal"] + parts["combinational"] + parts["macros"]
unit_total_mw = sum(parts["total"] for parts in units.values()) * 1e3
if abs(unit_total_mw - power_mw) > TOLERANCE_MW:
    fail(f"the units add up to {unit_total_mw:.3f} mW, the sign-off run to {power_mw:.3f} mW")

# clock activity, from the driver pin of every net with register clock pins
clock_rows = []
for net, sinks in register_sinks.items():
    pad, gate = clock_nets[net]
    driver, pin = single_driver(net)
    key = f"{driver}.{pin}"
    if key not in activity and key not in unannotated:
        fail(f"{key} is not in {activity_path}, but the sign-off run counts it as annotated")
    rate = activity[key][0] if key in activity else None
    clock_rows.append((input_net(pad, "pad"), gate or "", net, f"{driver}/{pin}", rate, sinks))
clock_rows.sort()
if args.clock_nets:
    with open(args.clock_nets, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["net", "clock", "gate", "driver", "toggles_per_s", "source", "registers"])
        for port, gate, net, driver, rate, sinks in clock_rows:
            writer.writerow([net, port, gate, driver, "" if rate is None else rate,
                             "default" if rate is None else "simulation", sinks])

pad_rates = {input_net(pad, "pad"): activity.get(f"{pad}.p2c", (None,))[0]
             for pad, kind in kinds.items() if kind == "pad" and cells[pad].startswith("sg13g2_IOPad")}
summary = defaultdict(lambda: [0, 0])
for port, gate, net, driver, rate, sinks in clock_rows:
    summary[(port, gate, rate)][0] += 1
    summary[(port, gate, rate)][1] += sinks


# document
def table(header, rows):
    texts = [[str(text) for text in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in texts) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.rjust(width) if re.fullmatch(r"[-\d.,]+", text) else text.ljust(width)
                        for text, width in zip(row, widths)).rstrip()

    return [rule, line(texts[0]), rule] + [line(row) for row in texts[1:]] + [rule]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(watts):
    return f"{100 * watts * 1e3 / total_mw:.1f}"


def amount(count, noun):
    return f"{count:,} {noun}" if count else f"no {noun}"


clock_network = group["clock tree"] + group["clock gates"] + group["register clock pins"]
group_rows = [["clock network", mw(clock_network), share(clock_network)]]
for name in ("register internal", "combinational", "macros", "pads"):
    group_rows.append([name, mw(group[name]), share(group[name])])
group_rows.append(["total", f"{total_mw:.3f}", "100.0"])

unit_rows = []
for unit in [name for name in unit_names if name != OTHER] + [OTHER]:
    parts = units[unit]
    unit_rows.append([unit, f"{parts['registers']:.0f}", mw(parts["clock pins"]), mw(parts["register internal"]),
                      mw(parts["combinational"]), mw(parts["macros"]), mw(parts["total"]), share(parts["total"])])
for unit in (CLOCK_TREE, PADS):
    unit_rows.append([unit, "", "", "", "", "", mw(units[unit]["total"]), share(units[unit]["total"])])
unit_rows.append(["total", f"{len(registers)}", "", "", "", "", f"{unit_total_mw:.3f}", "100.0"])

clock_summary = []
for (port, gate, rate), (nets, sinks) in sorted(summary.items(), key=lambda item: (item[0][0], item[0][1])):
    root = pad_rates.get(port)
    clock_summary.append([port, gate or "none", nets, sinks, "" if rate is None else f"{rate / 1e6:.3f}",
                          f"{100 * rate / root:.1f}" if rate is not None and root else "",
                          "default" if rate is None else "simulation"])

tree_cells = sum(1 for name in clock_tree if kinds[name] != "gate")
gate_cells = sum(1 for kind in kinds.values() if kind == "gate")
defaults = sum(1 for row in clock_rows if row[4] is None)
window = f"{figures['bench_power_from_ns'] / 1e3:,.0f} us to {figures['bench_power_to_ns'] / 1e3:,.0f} us"
lines = [
    "Power breakdown",
    "===============",
    "",
    f"The sign-off run in ``{signoff}`` gives {power_mw:.3f} mW for the whole chip, with the activity of every pin "
    f"taken from its gate-level simulation of the workload from {window}. Its instance table is split below by "
    f"group and by unit, and both tables add up to that figure within {TOLERANCE_MW} mW.",
    "",
    "By group",
    "--------",
    "",
    *table(["group", "power (mW)", "share (%)"], group_rows),
    "",
    f"The clock network holds {tree_cells:,} buffers and inverters of the trees ({mw(group['clock tree'])} mW), "
    f"{gate_cells} clock gates ({mw(group['clock gates'])} mW) and the clock pins of {len(registers):,} registers "
    f"({mw(group['register clock pins'])} mW). A register's clock-pin share is its power with every other pin held "
    f"still at its simulated duty, without leakage. The rest of its power, leakage included, is register internal.",
    "",
    "By unit",
    "-------",
    "",
    *table(["unit", "registers", "clock pins (mW)", "register internal (mW)", "combinational (mW)", "macros (mW)",
            "total (mW)", "share (%)"], unit_rows),
    "",
    f"Registers and macros are placed in a unit by their names. The clock tree row holds the buffers, inverters and "
    f"gates of the clock network, while the registers' clock pins stay with their units. Of the combinational cells, "
    f"{counts['named']:,} carry a unit in their names. The other {counts['walked']:,} were attributed by walking "
    f"forward through combinational cells to the first register, clock gate or macro inputs, and each cell's power "
    f"was split equally among the distinct units reached. Of these, {counts['shared']:,} reach more than one unit. "
    f"Cells that reach only ports ({counts['ports']:,}) or drive nothing ({counts['nothing']:,}) are counted in "
    f"{OTHER}, together with {counts['physical']:,} fill and antenna cells.",
]
if loops:
    lines += ["", f"The walk met {amount(loops, 'edges')} that close combinational loops, and they add no unit."]
lines += [
    "",
    "Clock activity",
    "--------------",
    "",
    *table(["clock", "gate", "nets", "registers", "toggles (M/s)", "of pad (%)", "source"], clock_summary),
    "",
    f"The {len(clock_rows):,} nets that drive register clock pins are grouped by clock, by the nearest clock gate "
    f"upstream and by the toggle rate of their driver pin. A rate marked simulation is the activity that the workload "
    f"simulation annotated on that pin (``activity/activity.tcl`` of the run). A driver pin missing there would be "
    f"marked default, and {'none was' if not defaults else '1 was' if defaults == 1 else f'{defaults:,} were'} found.",
]
print("\n".join(lines))

#!/usr/bin/env python3
"""Scan capture patterns on a netlist, each flop compared with the RTL after the same capture edge."""
import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import simulation
import timing_checks
from cell_logic import Cones, LogicError, read_functions
from scan_chains import CHAINS, CLOCK_GATE, PHYSICAL, ChainError, clock_domains, clock_gates, read_chains, tie_pin

DOMAINS = ["core_clk", "if_clk", "ring_clk"]
SEEDS = {
    "core_clk": [101, 102, 103, 104, 105, 106, 107, 108],
    "if_clk": [201, 202, 203, 204, 205, 206, 207, 208],
    "ring_clk": [301, 302, 303, 304, 305, 306, 307, 308],
}
# first seed of the patterns drawn for the clock gates' enables, counting up
ENABLE_SEEDS = {"core_clk": 1101, "if_clk": 2101, "ring_clk": 3101}
ENABLE_PATTERNS = 40
ENABLE_TRIES = 2000
# pins that the bench holds through a capture
HELD_PORTS = {"test_mode": 1, "scan_en": 0, "core_rst_n": 1, "if_rst_n": 1, "ring_rst_n": 1, "bist_mode": 0}
INPUT_BITS = 20
LISTED = 10

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--design", default="design.json", help="top, RTL files and macros")
parser.add_argument("--simulate", required=True, help="command; {files} and {top} are filled in")
parser.add_argument("--flop-models", required=True, help="the kit's cell models, copied with a delay on Q")
parser.add_argument("--model", action="append", default=[], help="more models, the macros' among them")
parser.add_argument("--bench", default="tb/capture_tb.sv")
parser.add_argument("--tie-d", metavar="REGISTER=VALUE", help="tie the D pin of one flop in a copy of the netlist")
parser.add_argument("--tie-pin", metavar="INSTANCE/PIN=VALUE", action="append", default=[],
                    help="tie one pin of one instance in a copy of the netlist")
parser.add_argument("--enables", choices=["require", "report"], default="require",
                    help="require every clock gate's enable to be seen 0 and 1 at its own clock's capture edges, "
                         "with patterns drawn for it, or only report what the patterns give")
parser.add_argument("--clock-gates", type=int, help="the count of clock gates that the netlist must hold")
parser.add_argument("--liberty", help="cell functions, for the patterns drawn for the enables")
parser.add_argument("--simulate-timed", help="command for the netlist run with delays; {files}, {top} and {sdf} are filled in")
parser.add_argument("--sdf", help="delays of the netlist, for --simulate-timed")
parser.add_argument("--timing-plugin", help="the simulator plug-in that lists each timing-check report's site, "
                    "for --simulate-timed")
parser.add_argument("--per-clock", type=int, default=8, help="patterns for each clock, the first seeds of each list")
parser.add_argument("--out", default="build/checks/capture")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


def fail(message):
    print(f"check-capture: FAIL {message}")
    sys.exit(1)


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def modules_of(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    return re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S)


def rtl_modules(paths):
    """Declared names and instances of each module, from the RTL text."""
    modules = {}
    for path in paths:
        for module, body in modules_of(path):
            types = {"logic", "reg", "bit"} | set(re.findall(r"typedef\s+enum\b[^;]*?}\s*(\w+)\s*;", body, re.S))
            declarations = re.findall(r"^[ \t]*(?:(?:input|output|inout)[ \t]+)?(\w+)[ \t]+(?:signed[ \t]+)?"
                                      r"(?:\[[^\]]*\][ \t]*)*(\w+)", body, re.M)
            instances = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body, re.M)
            labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
            modules[module] = ({name for kind, name in declarations if kind in types},
                               {name: cell for cell, name in instances}, labels)
    return modules


# declared names, instances and generate labels of a module that the RTL does not define
NO_MODULE = (set(), {}, set())


def in_rtl(name, modules, top):
    *scopes, leaf = name.split(".")
    module = top
    for scope in scopes:
        # a loop of generate blocks stays in its module, whose names it declares
        block = re.fullmatch(r"(\w+)\[\d+\]", scope)
        if block and block[1] in modules.get(module, NO_MODULE)[2]:
            continue
        module = modules.get(module, NO_MODULE)[1].get(scope)
        if module is None:
            return False
    return re.match(r"\w+", leaf).group(0) in modules.get(module, NO_MODULE)[0]


def macro_pins(modules, module, macros, path=""):
    """Output pins of every macro instance below a module."""
    pins = []
    for instance, cell in modules.get(module, NO_MODULE)[1].items():
        if cell in macros:
            pins += [f"{path}{instance}.{pin}" for pin in macros[cell]]
        else:
            pins += macro_pins(modules, cell, macros, f"{path}{instance}.")
    return pins


def reference_bench(path, registers, states, unknown):
    """A second top that deposits each pattern's state into the RTL, reads it back, and reads it after the edge."""
    width = len(registers)
    # The RTL's assertions are written for reachable states, and a random state need not be one.
    lines = ["module capture_reference;", "", f"  logic [0:{width - 1}] state [{len(states)}];", "",
             "  initial begin", "    $assertoff;"]
    lines += [f"    force capture_tb.dut.{pin} = 'x;" for pin in unknown]
    lines += [f"    state[{index}] = {width}'b{bits};" for index, bits in enumerate(states)]
    lines += ["  end", "", f"  function automatic logic [0:{width - 1}] registers();"]
    lines += [f"    registers[{index}] = capture_tb.dut.{name};" for index, name in enumerate(registers)]
    lines += ["  endfunction", "", "  always @(capture_tb.deposit_state) begin"]
    lines += [f"    capture_tb.dut.{name} = state[capture_tb.pattern][{index}];"
              for index, name in enumerate(registers)]
    lines += ["    #1;", '    $display("READBACK %0d %b", capture_tb.pattern, registers());', "  end", "",
              "  always @(capture_tb.sample_state)",
              '    $display("EXPECTED %0d %b", capture_tb.pattern, registers());', "", "endmodule", ""]
    path.write_text("\n".join(lines))


def gate_probe(path, nets):
    """A second top of the netlist run that prints every enable net at each capture edge."""
    values = [net if re.fullmatch(r"1'b[01]", net) else f"capture_tb.dut.{net}" + (" " if net.startswith("\\") else "")
              for net in nets]
    lines = ["module capture_gates;", "",
             "  always @(posedge capture_tb.core_clk or posedge capture_tb.if_clk or posedge capture_tb.ring_clk)",
             "    if (!capture_tb.scan_en)", '      $display("GATES %0d %b", capture_tb.pattern, {']
    lines += [f"        {value}," for value in values[:-1]]
    lines += [f"        {values[-1]}", "      });", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(files, tops, plusargs, name, command=None):
    status, log, log_path, seconds = simulation.run(command or args.simulate, files, tops, plusargs, out, name,
                                                    args.timeout)
    print(f"check-capture: {name} run {seconds:.0f} s, log {log_path}")
    if status != 0 or not re.search(r"^CAPTURE DONE$", log, re.M) or "CAPTURE FAIL" in log:
        raise simulation.CannotRun(f"the {name} run did not finish (exit {status}), see {log_path}")
    return log


def bits_by_pattern(log, word, width):
    found = {}
    for index, bits in re.findall(rf"^{word} (\d+) ([01xzXZ]+)$", log, re.M):
        if len(bits) != width:
            raise simulation.CannotRun(f"{word} of pattern {index} has {len(bits)} bits, not {width}")
        found[int(index)] = bits.lower()
    return found


out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = Path(args.netlist)
try:
    text, instances, _, _, traced = read_chains(netlist)
except ChainError as problem:
    fail(str(problem))

# chains and clocks
chains = [(links, inverted) for links, _, inverted in traced]
latch_count = sum(latches for _, latches, _ in traced)
order = [flop for links, _ in chains for flop, _ in links]
print(f"check-capture: {netlist}: chains of {' and '.join(str(len(links)) for links, _ in chains)} flops, "
      f"{latch_count} lockup latches, which are not compared")
domain_of = clock_domains(instances, order)
sizes = Counter(domain_of.values())
print("check-capture: clocks: " + ", ".join(f"{domain} {sizes[domain]} flops" for domain in DOMAINS))
stray = [register_name(flop) for flop in order if domain_of[flop] not in DOMAINS]
if stray:
    fail(f"{len(stray)} flops on no chip clock or on an inverted one, such as {stray[0]}")

# A register that resets to 1 sits in a cell that resets to 0 and holds its complement.
complement = {flop for flop in order if re.search(r"\$_DFFE?_[PN][PN]1", flop) and "RESET_B" in instances[flop][1]}
print(f"check-capture: {len(complement)} flops hold the complement of a register that resets to 1")

# Clock gates, each with its clock and the net on its enable. The probe reads that net and not the pin, so that
# a pin tied in a copy still shows what its decoder gives.
gates = sorted((name for name, (cell, _) in instances.items() if re.fullmatch(CLOCK_GATE, cell)), key=register_name)
gate_domain = clock_domains(instances, gates)
enable_net = {gate: instances[gate][1].get("GATE") for gate in gates}
gate_sizes = Counter(gate_domain.values())
print(f"check-capture: {len(gates)} clock gates: " + ", ".join(f"{domain} {gate_sizes[domain]}" for domain in DOMAINS))
if args.clock_gates is not None and len(gates) != args.clock_gates:
    fail(f"{len(gates)} clock gates in the netlist, not {args.clock_gates}")
stray = [register_name(gate) for gate in gates if gate_domain[gate] not in DOMAINS or not enable_net[gate]]
if stray:
    fail(f"{len(stray)} clock gates on no chip clock or with no enable net, such as {stray[0]}")

gate_of = clock_gates(instances, order)
print(f"check-capture: {sum(1 for gate in gate_of.values() if gate)} flops behind the clock gates")

# a bad copy, to show that a changed capture path fails
ties = []
if args.tie_d:
    target, value = args.tie_d.split("=")
    victims = [flop for flop in order if register_name(flop) == target]
    if len(victims) != 1:
        fail(f"no single flop holds {target}")
    ties.append((victims[0], "D", value, f"D of {target}"))
for item in args.tie_pin:
    match = re.fullmatch(r"(.+)/(\w+)=(.+)", item)
    if not match:
        fail(f"--tie-pin {item} is not INSTANCE/PIN=VALUE")
    victims = [name for name in instances if register_name(name) == match[1]]
    if len(victims) != 1:
        fail(f"no single instance {match[1]}")
    ties.append((victims[0], match[2], match[3], f"{match[2]} of {match[1]}"))
for instance, pin, value, what in ties:
    try:
        text = tie_pin(text, instance, pin, value)
    except ChainError as problem:
        fail(str(problem))
    print(f"check-capture: {what} tied to {value}")
if ties:
    netlist = out / "tied_netlist.v"
    netlist.write_text(text)
    print(f"check-capture: tied copy {netlist}")

# RTL registers under the flops' names
design = json.loads(Path(args.design).read_text())
rtl = [Path(path) for path in design["files"]]
for path in rtl + [Path(path) for path in args.model]:
    if not path.exists():
        fail(f"{path} is missing")
modules = rtl_modules(rtl)
names = {flop: register_name(flop) for flop in order}
unnamed = [flop for flop in order if not in_rtl(names[flop], modules, design["top"])]
registers = [flop for flop in order if flop not in unnamed]

# The shifts write the macros in the netlist run alone, so their outputs are unknown in the reference.
macros = {}
for path in args.model:
    for cell, body in modules_of(path):
        if cell in design["macros"]:
            macros[cell] = re.findall(r"^\s*output\s*(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
missing = [cell for cell in design["macros"] if not macros.get(cell)]
if missing:
    fail(f"no model with outputs for the macros {', '.join(missing)}")
unknown = macro_pins(modules, design["top"], macros)
print(f"check-capture: reference: the RTL of {args.design}, {len(rtl)} files, with the kit's models; "
      f"{len(unknown)} macro outputs held unknown")

# patterns
if not 1 <= args.per_clock <= len(SEEDS[DOMAINS[0]]):
    fail(f"--per-clock {args.per_clock} is outside 1 to {len(SEEDS[DOMAINS[0]])}")
seeds = {domain: SEEDS[domain][:args.per_clock] for domain in DOMAINS}
plan = [(domain, seed) for domain in DOMAINS for seed in seeds[domain]]
print("check-capture: seeds " + ", ".join(f"{domain} {' '.join(map(str, seeds[domain]))}" for domain in DOMAINS))


def draw_state(seed):
    draw = random.Random(seed)
    return draw, {flop: draw.getrandbits(1) for flop in order}, draw.getrandbits(INPUT_BITS)


states = [draw_state(seed)[1:] for _, seed in plan]

# A decoded enable, such as a FIFO word's, is true in one state of its pointer, so random states rarely reach
# it. Further patterns draw the flops in front of each enable that has not yet taken both values, from the cell
# functions, until it takes the missing one. The probe of the netlist run judges what the patterns reached.
if args.enables == "require":
    if not args.liberty or not Path(args.liberty).exists():
        fail(f"no cell functions {args.liberty} for the patterns of the enables")
    try:
        cones = Cones(instances, read_functions(args.liberty), {flop: flop for flop in order}, HELD_PORTS)
        foreseen = defaultdict(set)
        for (domain, _), (scanned, _) in zip(plan, states):
            for gate in gates:
                if gate_domain[gate] == domain:
                    foreseen[gate].add(cones.value(enable_net[gate], scanned))
        drawn = []
        for domain in DOMAINS:
            wanted = [(gate, value) for gate in gates if gate_domain[gate] == domain for value in (1, 0)
                      if value not in foreseen[gate]]
            for seed in range(ENABLE_SEEDS[domain], ENABLE_SEEDS[domain] + ENABLE_PATTERNS):
                if not wanted:
                    break
                draw, scanned, inputs = draw_state(seed)
                pinned = set()
                for gate, value in wanted:
                    _, reads = cones.cone(enable_net[gate])
                    free = sorted(reads - pinned)
                    for _ in range(ENABLE_TRIES if free else 1):
                        if cones.value(enable_net[gate], scanned) == value:
                            pinned |= reads
                            break
                        for flop in free:
                            scanned[flop] = draw.getrandbits(1)
                reached = {(gate, cones.value(enable_net[gate], scanned)) for gate in gates
                           if gate_domain[gate] == domain}
                if not reached & set(wanted):
                    break
                for gate, value in reached:
                    foreseen[gate].add(value)
                wanted = [item for item in wanted if item not in reached]
                plan.append((domain, seed))
                states.append((scanned, inputs))
                drawn.append(seed)
            for gate, value in wanted:
                print(f"check-capture: no state found that sets the enable of {register_name(gate)} to {value}")
    except LogicError as problem:
        fail(str(problem))
    print(f"check-capture: {len(drawn)} patterns drawn for the enables, seeds {' '.join(map(str, drawn))}"
          if drawn else "check-capture: no patterns drawn for the enables")

shifts = max(len(links) for links, _ in chains)
loaded, setup_words, load_lines = [], [], []
for (domain, seed), (scanned, inputs) in zip(plan, states):
    loaded.append({flop: scanned[flop] ^ (flop in complement) for flop in order})
    setup_words.append(f"{inputs << 2 | DOMAINS.index(domain):06x}")
    streams = []
    for links, _ in chains:
        stream = [0] * shifts
        for position, (flop, inverted) in enumerate(links):
            stream[shifts - 1 - position] = scanned[flop] ^ inverted
        streams.append(stream)
    load_lines += [f"{streams[1][cycle]}{streams[0][cycle]}" for cycle in range(shifts)]
(out / "setup.hex").write_text("\n".join(setup_words) + "\n")
(out / "load.bin").write_text("\n".join(load_lines) + "\n")
reference_bench(out / "capture_reference.sv", [names[flop] for flop in registers],
                ["".join(str(state[flop]) for flop in registers) for state in loaded], unknown)
gate_probe(out / "capture_gates.sv", [enable_net[gate] for gate in gates])

# netlist run, then the RTL run
try:
    models = [simulation.delayed_cell_models(args.flop_models, out / "models")] + [Path(path) for path in args.model]
    stubs, _ = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    common = [f"+patterns={len(plan)}", f"+shifts={shifts}", f"+setup={(out / 'setup.hex').resolve()}"]
    netlist_command = args.simulate
    if args.simulate_timed:
        if not args.sdf or not Path(args.sdf).exists():
            raise simulation.CannotRun(f"no delay file {args.sdf} for the timed netlist run")
        if "{report}" not in args.simulate_timed or "{plugin}" not in args.simulate_timed:
            raise simulation.CannotRun("the timed command lists no timing-check reports ({report}, {plugin})")
        if not args.timing_plugin or not Path(args.timing_plugin).exists():
            raise simulation.CannotRun(f"no plug-in {args.timing_plugin} for the sites of the timing checks")
        netlist_command = (args.simulate_timed.replace("{sdf}", str(Path(args.sdf).resolve()))
                           .replace("{report}", str((out / "timing_checks.tsv").resolve()))
                           .replace("{plugin}", str(Path(args.timing_plugin).resolve())))
        # scan_en at each report tells a shift edge from a capture edge
        common_timed = [f"+timing_check_sites={(out / 'timing_check_sites.tsv').resolve()}",
                        "+timing_check_state=capture_tb.scan_en"]
    else:
        common_timed = []
    netlist_log = simulate(models + [stubs, netlist, Path(args.bench), out / "capture_gates.sv"],
                           ["capture_tb", "capture_gates"],
                           common + common_timed + [f"+load={(out / 'load.bin').resolve()}"], "netlist",
                           netlist_command)
    enables = bits_by_pattern(netlist_log, "GATES", len(gates))
    if args.simulate_timed:
        summaries = re.findall(r"^\[tchk\].*$", netlist_log, re.M)
        for line in summaries:
            print(f"check-capture: netlist run: {line}")
        counted = re.search(r"(\d+) violation", summaries[-1]) if summaries else None
        if not counted:
            raise simulation.CannotRun("the netlist run's log has no count of timing-check reports")
        try:
            listed = timing_checks.classify(out / "timing_checks.tsv", out / "timing_check_sites.tsv", models,
                                            "capture_tb.dut")
        except (timing_checks.CannotParse, OSError) as problem:
            raise simulation.CannotRun(f"timing-check reports: {problem}")
        if len(listed) != int(counted[1]):
            raise simulation.CannotRun(f"{len(listed)} timing-check reports listed, {counted[1]} counted in the log")
        if any(row[-1] == "-" for row in listed):
            raise simulation.CannotRun("the plug-in did not find capture_tb.scan_en for the timing-check reports")
        timing_checks.write_list(listed, out / "timing_checks.txt")
        table = timing_checks.summary([out / "timing_checks.txt"])
        (out / "timing_checks_summary.txt").write_text(table)
        print(f"check-capture: {len(listed)} timing-check reports by check, cell and pins, "
              f"listed in {out / 'timing_checks.txt'}")
        for row in table.splitlines():
            print(f"  {row}")
    reference_log = simulate(models + rtl + [Path(args.bench), out / "capture_reference.sv"],
                             ["capture_tb", "capture_reference"], common + ["+reference"], "reference")
    unloads = defaultdict(dict)
    for index, chain, bits in re.findall(r"^UNLOAD (\d+) (\d) ([01xzXZ]+)$", netlist_log, re.M):
        if len(bits) < shifts:
            raise simulation.CannotRun(f"the unload of pattern {index} has {len(bits)} bits, fewer than {shifts}")
        unloads[int(index)][int(chain)] = bits.lower()
    readbacks = bits_by_pattern(reference_log, "READBACK", len(registers))
    expected = bits_by_pattern(reference_log, "EXPECTED", len(registers))
    for index in range(len(plan)):
        if len(unloads[index]) != CHAINS or index not in readbacks or index not in expected:
            raise simulation.CannotRun(f"pattern {index} was not unloaded or has no reference")
        if index not in enables:
            raise simulation.CannotRun(f"the probe printed no enables at the capture edge of pattern {index}")
except simulation.CannotRun as problem:
    fail(str(problem))
if args.simulate_timed:
    print(f"check-capture: timing: netlist run with the delays of {args.sdf}; RTL run without delays")
else:
    print("check-capture: timing: zero delay, cell models without specify paths, 0.1 ns on flop outputs")

# a deposit that does not read back has no RTL register under its name either
for index in range(len(plan)):
    for column, flop in enumerate(registers):
        if readbacks[index][column] != str(loaded[index][flop]) and flop not in unnamed:
            unnamed.append(flop)
(out / "unnamed.txt").write_text("".join(f"{names[flop]}\n" for flop in unnamed))
print(f"check-capture: {len(unnamed)} flops have no RTL register under their name and are masked"
      + "".join(f"\n  {names[flop]}" for flop in unnamed[:LISTED])
      + (f"\n  and {len(unnamed) - LISTED} more in {out / 'unnamed.txt'}" if len(unnamed) > LISTED else ""))

# compare
unload_bit = {}
for chain, (links, inverted) in enumerate(chains):
    for position, (flop, link_inverted) in enumerate(links):
        unload_bit[flop] = (chain, len(links) - 1 - position, inverted ^ link_inverted ^ (flop in complement))
column_of = {flop: column for column, flop in enumerate(registers)}
tally = defaultdict(Counter)
changes = Counter()
captured = set()
differences = []
differing = Counter()
for index, (domain, seed) in enumerate(plan):
    for flop in order:
        group = "own" if domain_of[flop] == domain else "held"
        value = "x" if flop in unnamed else expected[index][column_of[flop]]
        if value not in "01":
            tally[domain][f"{group} masked"] += 1
            continue
        chain, cycle, flip = unload_bit[flop]
        got = unloads[index][chain][cycle]
        if got in "01":
            got = str(int(got) ^ flip)
        tally[domain][f"{group} compared"] += 1
        if value != str(loaded[index][flop]):
            tally[domain][f"{group} changed"] += 1
            changes[flop] += 1
        if group == "own":
            captured.add(flop)
        if got != value:
            differences.append((index, domain, seed, names[flop], got, value))
            differing[flop] += 1
for domain in DOMAINS:
    counts = tally[domain]
    unchanged = sum(1 for flop in captured if domain_of[flop] == domain and not changes[flop])
    patterns = sum(1 for item, _ in plan if item == domain)
    print(f"check-capture: {domain}: {patterns} patterns, own flops {counts['own compared']} bits compared "
          f"and {counts['own masked']} masked ({counts['own changed']} changed at the edge, {unchanged} flops never), "
          f"other clocks' flops {counts['held compared']} compared and {counts['held masked']} masked")
(out / "unchanged.txt").write_text("".join(f"{domain_of[flop]} {names[flop]}\n" for flop in order
                                           if flop in captured and not changes[flop]))
(out / "differences.txt").write_text("".join(" ".join(map(str, difference)) + "\n" for difference in differences))
for index, domain, seed, name, got, value in differences[:LISTED]:
    print(f"check-capture: pattern {index} ({domain}, seed {seed}): {name} captured {got}, the RTL gives {value}")
behind = defaultdict(list)
for flop in sorted(differing, key=names.get):
    behind[gate_of[flop]].append(flop)
for gate, flops in sorted(behind.items(), key=lambda item: register_name(item[0] or "")):
    where = f"behind clock gate {register_name(gate)}" if gate else "on no clock gate"
    print(f"check-capture: differences {where}: {sum(differing[flop] for flop in flops)} bits in {len(flops)} flops, "
          + ", ".join(names[flop] for flop in flops[:3]) + (", ..." if len(flops) > 3 else ""))

# each enable at the capture edges of its own clock
seen = {gate: Counter() for gate in gates}
for index, (domain, _) in enumerate(plan):
    for column, gate in enumerate(gates):
        if gate_domain[gate] == domain:
            seen[gate][enables[index][column]] += 1
driven = [gate for gate in gates if seen[gate]["0"] and seen[gate]["1"]]
(out / "enables.txt").write_text("gate clock zeros ones unknown\n" + "".join(
    f"{register_name(gate)} {gate_domain[gate]} {seen[gate]['0']} {seen[gate]['1']} "
    f"{sum(seen[gate].values()) - seen[gate]['0'] - seen[gate]['1']}\n" for gate in gates))
print(f"check-capture: enables of {len(driven)} of {len(gates)} clock gates seen 0 and 1 at their own clock's "
      f"capture edges, listed in {out / 'enables.txt'}")
undriven = [gate for gate in gates if gate not in driven]
for gate in undriven[:LISTED]:
    values = ", ".join(f"{value} in {count}" for value, count in sorted(seen[gate].items())) or "no pattern"
    print(f"check-capture: enable of {register_name(gate)} ({gate_domain[gate]}): {values}")

problems = []
if differences:
    problems.append(f"{len(differences)} captured bits in {len({item[0] for item in differences})} patterns differ "
                    f"from the RTL, listed in {out / 'differences.txt'}")
if undriven and args.enables == "require":
    problems.append(f"the enables of {len(undriven)} clock gates were not seen both 0 and 1: "
                    + ", ".join(register_name(gate) for gate in undriven[:LISTED])
                    + (", ..." if len(undriven) > LISTED else ""))
for domain in DOMAINS:
    if not tally[domain]["own changed"]:
        problems.append(f"no flop of {domain} changed at its edge")
    if tally[domain]["held changed"]:
        problems.append(f"{tally[domain]['held changed']} bits of other clocks changed at the {domain} edge in the RTL")
for problem in problems:
    print(f"check-capture: FAIL {problem}")
if problems:
    sys.exit(1)
print("check-capture: PASS")

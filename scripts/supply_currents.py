#!/usr/bin/env python3
"""Core power, core supply current and pad power of the busy engine and of each memory BIST group at each corner."""
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import simulation
from sram_power import PORTS, access_energies, count_accesses

PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]
COVERAGE = 0.95
ACCESS = ("101", "110", "111")
GROUPS = 8
# the group watch prints its lines after the verdict
WATCH_LINES = ("- ", "BIST ")
# groups 0 to 3 test one of these beside their history macro
PARTNERS = ["u_wb_0", "u_wb_1", "u_ers", "u_coef"]


def group_watch():
    """Bench module that prints the first span of BIST clock edges at which each history macro is enabled.

    A history macro's A_BIST_MEN is high at every edge of its group's march and low at every other edge
    after bist_mode rises, so the span from its first enabled edge to its first disabled edge is the march.
    """
    lines = ["`timescale 1ns/1ps", "", "module bist_groups;", "",
             "  real raised = -1.0;",
             f"  real rise [{GROUPS}] = '{{default: -1.0}};",
             f"  real fall [{GROUPS}] = '{{default: -1.0}};", "",
             "  always @(posedge inb_tb.bist_mode)",
             "    if (raised < 0.0) begin",
             "      raised = $realtime;",
             "      $display(\"BIST RAISED %0.1f\", raised);",
             "    end"]
    for group in range(GROUPS):
        macro = f"inb_tb.dut.\\u_core.u_hist_{group}.u_mem "
        lines += ["",
                  f"  always @(posedge {macro}.A_BIST_CLK)",
                  "    if (raised >= 0.0) begin",
                  f"      if ({macro}.A_BIST_MEN === 1'b1 && rise[{group}] < 0.0) rise[{group}] = $realtime;",
                  f"      if ({macro}.A_BIST_MEN !== 1'b1 && rise[{group}] >= 0.0 && fall[{group}] < 0.0) begin",
                  f"        fall[{group}] = $realtime;",
                  f"        $display(\"BIST GROUP {group} %0.1f %0.1f\", rise[{group}], fall[{group}]);",
                  "      end",
                  "    end"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--simulate", required=True, help="command; {files} and {top} are filled in")
parser.add_argument("--flop-models", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", action="append", default=["tb/inb_tb.sv", "tb/power_window.sv"])
parser.add_argument("--period-ns", required=True)
parser.add_argument("--workload-window", default="1200000:10000", help="FROM:LENGTH in ns of the workload run")
parser.add_argument("--bist-window", default="10000:20000",
                    help="FROM:LENGTH in ns from the start of each BIST group's march")
parser.add_argument("--busy", type=float, default=0.75,
                    help="working-buffer accesses per core cycle that the workload window must reach")
parser.add_argument("--router", required=True, help="router command for the power report")
parser.add_argument("--database", required=True)
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corner", action="append", default=[], metavar="NAME=VOLTS")
parser.add_argument("--spef", action="append", default=[], metavar="NAME=FILE")
parser.add_argument("--lib", action="append", default=[], metavar="NAME=FILE")
parser.add_argument("--simulations", type=int, default=1, help="simulations at once")
parser.add_argument("--jobs", type=int, default=2, help="power reports at once")
parser.add_argument("--out", default="build/supply")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def fail(message):
    print(f"supply-currents: FAIL {message}")
    sys.exit(1)


def by_corner(entries, option):
    table = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        if not value:
            fail(f"{option} {entry} is not NAME=VALUE")
        table.setdefault(name, []).append(value)
    return table


def marches(name, log, log_path):
    """Each group's march as printed by the group watch, in ns."""
    raised = re.search(r"^BIST RAISED (\S+)$", log, re.M)
    spans = {int(group): (float(rise), float(fall))
             for group, rise, fall in re.findall(r"^BIST GROUP (\d+) (\S+) (\S+)$", log, re.M)}
    if not raised:
        raise simulation.CannotRun(f"the {name} run printed no rise of bist_mode, see {log_path}")
    missing = [str(group) for group in range(GROUPS) if group not in spans]
    if missing:
        raise simulation.CannotRun(f"the {name} run printed no march of group {', '.join(missing)}, see {log_path}")
    return float(raised.group(1)), spans


def schedule_run():
    """The bist run without a dump, for the start and length of every group's march."""
    bench = [Path(path) for path in args.bench if Path(path).name != "power_window.sv"]
    words = ["+test=bist", f"+period_ns={args.period_ns}"]
    status, log, log_path, seconds = simulation.run(args.simulate, models + [stubs, netlist] + bench + [watch],
                                                    ["inb_tb", "bist_groups"], words, out, "bist_groups",
                                                    args.timeout)
    print(f"supply-currents: bist_groups run {seconds:.0f} s, log {log_path}")
    if not simulation.bench_passed(status, log, WATCH_LINES):
        raise simulation.CannotRun(f"the bist_groups run did not pass on the netlist, see {log_path}")
    return marches("bist_groups", log, log_path)


def bench_run(name, plusargs, window, watched=False):
    more = [watch] if watched else []
    status, log, log_path, seconds, vcd, found = simulation.window_run(args.simulate, files + more, plusargs, window,
                                                                       args.period_ns, out, name, args.timeout,
                                                                       ["bist_groups"] if watched else [])
    print(f"supply-currents: {name} run {seconds:.0f} s, log {log_path}")
    if not simulation.bench_passed(status, log, WATCH_LINES):
        raise simulation.CannotRun(f"the {name} run did not pass on the netlist, see {log_path}")
    if not found:
        raise simulation.CannotRun(f"the {name} run wrote no activity window, see {log_path}")
    return vcd, float(found.group(1)), float(found.group(2)), log, log_path


def group_run(group, raised, spans):
    """A bist run that dumps the window of one group, which must lie inside that group's march in the same run."""
    name = f"bist_{group}"
    rise, fall = spans[group]
    start = rise - raised + offset
    vcd, begin, end, log, log_path = bench_run(name, ["+test=bist", "+window_after_bist"],
                                               f"{start:.1f}:{length:g}", watched=True)
    _, spans = marches(name, log, log_path)
    rise, fall = spans[group]
    if begin < rise or end > fall:
        raise simulation.CannotRun(f"the window of group {group}, {begin:.0f} to {end:.0f} ns, leaves its march "
                                   f"from {rise:.0f} to {fall:.0f} ns in the {name} run")
    return vcd, begin, end


def dump_scale(vcd):
    with open(vcd) as stream:
        header = stream.read(4096)
    scale = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", header)
    if not scale:
        raise simulation.CannotRun(f"{vcd} has no timescale")
    return {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)] * int(scale.group(1))


def accesses(name, vcd, begin, end):
    """Accesses of each SRAM on both ports in the window, and their energy in pJ at each corner."""
    counts = {}
    for clock in PORTS:
        memories, counts[clock] = count_accesses(vcd, begin, end, cells, clock)
        if len(memories) != len(cells):
            raise simulation.CannotRun(f"{len(memories)} of {len(cells)} SRAM instances on {clock} in the {name} dump")
    energy = {corner: 0.0 for corner in corners}
    for corner in corners:
        for clock in PORTS:
            for scope, states in counts[clock].items():
                table = energies[corner][clock][cells[scope]]
                energy[corner] += sum(table[state] * number for state, number in states.items() if state in table)
    return counts, energy


def macro(scope):
    return scope.split(".")[-2]


def priced_window(name, vcd, begin, end):
    """SRAM power per access in the window, after the checks that the window is busy or tests its own group."""
    counts, energy = accesses(name, vcd, begin, end)
    cycles = (end - begin) / period
    totals = {clock: {macro(scope): sum(number for state, number in states.items() if state in ACCESS)
                      for scope, states in counts[clock].items()} for clock in PORTS}
    functional = sum(totals["A_CLK"].values())
    tests = sum(totals["A_BIST_CLK"].values())
    buffers = sum(number for instance, number in totals["A_CLK"].items() if re.fullmatch(r"u_wb_\d", instance))
    print(f"supply-currents: {name} window {begin:.0f} to {end:.0f} ns, {cycles:.0f} core cycles: "
          f"{functional} functional SRAM accesses ({buffers} on the working buffers), {tests} BIST accesses")
    if name == "busy" and buffers < args.busy * cycles:
        raise simulation.CannotRun(f"the working buffers are accessed in {buffers / cycles:.2f} of the core "
                                   f"cycles of the workload window, under {args.busy:g}, so the engine is not busy")
    if name != "busy":
        group = int(name.split("_")[1])
        members = [f"u_hist_{group}"] + PARTNERS[group:group + 1]
        tested = {instance for instance, number in totals["A_BIST_CLK"].items() if number}
        idle = [member for member in members if member not in tested]
        others = sorted(tested - set(members))
        print(f"supply-currents: {name} window BIST accesses: "
              + ", ".join(f"{member} {totals['A_BIST_CLK'].get(member, 0)}" for member in members))
        problems = [f"no BIST access on {', '.join(idle)}"] if idle else []
        if others:
            problems.append(f"BIST accesses on {', '.join(others)}, outside the group")
        if functional:
            problems.append(f"{functional} functional SRAM accesses")
        if problems:
            raise simulation.CannotRun(f"the window of group {group} has {' and '.join(problems)}")
    return {corner: energy[corner] * 1e-12 / ((end - begin) * 1e-9) * 1e3 for corner in corners}


def power(name, corner, vcd, begin, end):
    scale = dump_scale(vcd)
    settings = dict(POWER_DB=args.database, POWER_LIBS=" ".join(libs[corner]), POWER_SDC=args.sdc,
                    POWER_SPEF=spefs[corner][0], POWER_BEGIN=str(int(round(begin / scale))),
                    POWER_END=str(int(round(end / scale))), POWER_VCD=str(vcd), CORE_PERIOD_NS=args.period_ns)
    log_path = out / f"{name}_{corner}_power.log"
    groups, annotated, unannotated = simulation.power_report(args.router, settings, log_path, args.timeout,
                                                             f"the {name} window at the {corner} corner")
    if "Macro" not in groups or "Pad" not in groups:
        raise simulation.CannotRun(f"no macro or pad figure in the power report, see {log_path}")
    share = annotated / max(1, annotated + unannotated)
    if share < COVERAGE:
        raise simulation.CannotRun(f"the {name} window reaches only {share:.1%} of the pins at the {corner} corner")
    return groups["Total"][3] * 1e3, groups["Macro"][0] * 1e3, groups["Pad"][3] * 1e3


out = Path(args.out).resolve()
netlist = Path(args.netlist)
if not netlist.exists():
    fail(f"netlist {netlist} is missing")
volts = {name: float(values[-1]) for name, values in by_corner(args.corner, "--corner").items()}
corners = list(volts)
spefs = by_corner(args.spef, "--spef")
libs = by_corner(args.lib, "--lib")
if not corners or set(spefs) != set(corners) or set(libs) != set(corners):
    fail("every corner needs its voltage, one SPEF and its Liberty files")
period = float(args.period_ns)
offset, length = (float(value) for value in args.bist_window.split(":"))
if offset < 0 or length <= 0:
    fail(f"--bist-window {args.bist_window} does not start in the march")

try:
    missing = [path for path in [args.database] + [value for table in (spefs, libs) for values in table.values()
                                                   for value in values] if not Path(path).exists()]
    if missing:
        raise simulation.CannotRun(f"missing: {', '.join(missing)}")
    energies = {corner: {clock: access_energies([path for path in libs[corner] if "RM_IHPSG13" in Path(path).name],
                                                clock) for clock in PORTS} for corner in corners}
    models = [simulation.delayed_cell_models(args.flop_models, out / "models")] + [Path(path) for path in args.model]
    for path in models + [Path(path) for path in args.bench]:
        if not path.exists():
            raise simulation.CannotRun(f"{path} is missing")
    text = netlist.read_text()
    cells = {name: cell for cell, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", text, re.M)}
    expected = {f"u_hist_{group}" for group in range(GROUPS)} | set(PARTNERS)
    if {macro(scope) for scope in cells} != expected:
        raise simulation.CannotRun(f"the netlist's SRAMs are not {', '.join(sorted(expected))}")
    stubs, _ = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    files = models + [stubs, netlist] + [Path(path) for path in args.bench]
    watch = out / "bist_groups.sv"
    watch.write_text(group_watch())

    # Each group's window is placed from the schedule run, so that run goes first.
    simulations = ThreadPoolExecutor(max_workers=max(1, args.simulations))
    reports = ThreadPoolExecutor(max_workers=max(1, args.jobs))
    try:
        raised, spans = simulations.submit(schedule_run).result()
        for group, (rise, fall) in sorted(spans.items()):
            print(f"supply-currents: group {group} march from {(rise - raised) / 1000:.2f} to "
                  f"{(fall - raised) / 1000:.2f} us after bist_mode rises, {(fall - rise) / 1000:.2f} us")
        short = [group for group, (rise, fall) in sorted(spans.items()) if fall - rise < offset + length]
        if short:
            raise simulation.CannotRun(f"no window in group {', '.join(map(str, short))}: the window ends "
                                       f"{(offset + length) / 1000:g} us into a march of "
                                       f"{min(fall - rise for rise, fall in spans.values()) / 1000:.2f} us")
        runs = {"busy": simulations.submit(bench_run, "workload", ["+test=workload"], args.workload_window)}
        runs.update({f"bist_{group}": simulations.submit(group_run, group, raised, spans) for group in range(GROUPS)})
        windows, priced, pending = {}, {}, {}
        for name, run in runs.items():
            windows[name] = run.result()[:3]
            priced[name] = priced_window(name, *windows[name])
            for corner in corners:
                pending[(name, corner)] = reports.submit(power, name, corner, *windows[name])
        figures = {job: report.result() for job, report in pending.items()}
    finally:
        simulations.shutdown(cancel_futures=True)
        reports.shutdown(cancel_futures=True)
except simulation.CannotRun as problem:
    fail(str(problem))


def microseconds(window):
    start, size = (float(value) / 1000.0 for value in window.split(":"))
    return f"{size:g} us from {start:g} us"


conditions = {"busy": f"engine busy, {microseconds(args.workload_window)}"}
conditions.update({f"bist_{group}": f"BIST group {group}, {microseconds(args.bist_window)} into its march"
                   for group in range(GROUPS)})
rows = []
current = {}
for name, corner in figures:
    total_mw, macro_internal_mw, pad_mw = figures[(name, corner)]
    core_mw = total_mw - macro_internal_mw + priced[name][corner] - pad_mw
    current[(name, corner)] = core_mw / volts[corner]
    rows.append([conditions[name], corner, f"{core_mw:.1f} mW", f"{core_mw / volts[corner]:.1f} mA", f"{pad_mw:.2f} mW",
                 f"{priced[name][corner]:.1f} mW", f"{macro_internal_mw:.1f} mW"])
header = ["condition", "corner", "core power", "VDD current", "pad power", "SRAMs per access", "SRAMs, router"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
table = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
table += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
table.append(rule)
largest = []
for corner in corners:
    name = max((name for name in conditions if name != "busy"), key=lambda name: current[(name, corner)])
    largest.append(f"Largest BIST current at the {corner} corner: group {name.split('_')[1]}, "
                   f"{current[(name, corner)]:.2f} mA.")
lines = [f"Core period {args.period_ns} ns, {netlist}, database {args.database}.", "", *table, "", *largest, ""]
(out / "supply_currents.rst").write_text("\n".join(lines))
print("\n".join(table))
print("\n".join(f"supply-currents: {line}" for line in largest))
print(f"supply-currents: table in {out / 'supply_currents.rst'}")

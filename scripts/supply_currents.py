#!/usr/bin/env python3
"""Core power, core supply current and pad power of the busy engine and of memory BIST at each corner."""
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import simulation
from sram_power import PORTS, access_energies, count_accesses

PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]
COVERAGE = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--simulate", required=True, help="command; {files} and {top} are filled in")
parser.add_argument("--flop-models", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", action="append", default=["tb/inb_tb.sv", "tb/power_window.sv"])
parser.add_argument("--period-ns", required=True)
parser.add_argument("--workload-window", default="1200000:10000", help="FROM:LENGTH in ns of the workload run")
parser.add_argument("--bist-window", default="20000:20000", help="FROM:LENGTH in ns after bist_mode rises")
parser.add_argument("--busy", type=float, default=0.75,
                    help="working-buffer accesses per core cycle that the workload window must reach")
parser.add_argument("--router", required=True, help="router command for the power report")
parser.add_argument("--database", required=True)
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corner", action="append", default=[], metavar="NAME=VOLTS")
parser.add_argument("--spef", action="append", default=[], metavar="NAME=FILE")
parser.add_argument("--lib", action="append", default=[], metavar="NAME=FILE")
parser.add_argument("--jobs", type=int, default=2, help="simulations or power reports at once")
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


def bench_run(name, plusargs, window):
    status, log, log_path, seconds, vcd, found = simulation.window_run(args.simulate, files, plusargs, window,
                                                                       args.period_ns, out, name, args.timeout)
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    print(f"supply-currents: {name} run {seconds:.0f} s, log {log_path}")
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in log:
        raise simulation.CannotRun(f"the {name} run did not pass on the netlist, see {log_path}")
    if not found:
        raise simulation.CannotRun(f"the {name} run wrote no activity window, see {log_path}")
    return vcd, float(found.group(1)), float(found.group(2))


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
    stubs, _ = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    files = models + [stubs, netlist] + [Path(path) for path in args.bench]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {"busy": pool.submit(bench_run, "workload", ["+test=workload"], args.workload_window),
                "bist": pool.submit(bench_run, "bist", ["+test=bist", "+window_after_bist"], args.bist_window)}
        windows = {name: run.result() for name, run in runs.items()}

    # the engine is busy when a working buffer is read or written in most core cycles of the window
    priced = {}
    for name, (vcd, begin, end) in windows.items():
        counts, energy = accesses(name, vcd, begin, end)
        cycles = (end - begin) / period
        buffers = sum(number for scope, states in counts["A_CLK"].items() if re.search(r"u_wb_\d", scope)
                      for state, number in states.items() if state in ("101", "110", "111"))
        tests = sum(number for states in counts["A_BIST_CLK"].values()
                    for state, number in states.items() if state in ("101", "110", "111"))
        functional = sum(number for states in counts["A_CLK"].values()
                         for state, number in states.items() if state in ("101", "110", "111"))
        print(f"supply-currents: {name} window {begin:.0f} to {end:.0f} ns, {cycles:.0f} core cycles: "
              f"{functional} functional SRAM accesses ({buffers} on the working buffers), {tests} BIST accesses")
        if name == "busy" and buffers < args.busy * cycles:
            raise simulation.CannotRun(f"the working buffers are accessed in {buffers / cycles:.2f} of the core "
                                       f"cycles of the workload window, under {args.busy:g}, so the engine is not busy")
        if name == "bist" and (not tests or functional):
            raise simulation.CannotRun(f"the BIST window has {tests} BIST and {functional} functional SRAM accesses")
        priced[name] = {corner: energy[corner] * 1e-12 / ((end - begin) * 1e-9) * 1e3 for corner in corners}

    jobs = [(name, corner) for name in windows for corner in corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        reports = {job: pool.submit(power, job[0], job[1], *windows[job[0]]) for job in jobs}
        figures = {job: report.result() for job, report in reports.items()}
except simulation.CannotRun as problem:
    fail(str(problem))



def microseconds(window):
    start, length = (float(value) / 1000.0 for value in window.split(":"))
    return f"{length:g} us from {start:g} us"


conditions = {"busy": f"engine busy, {microseconds(args.workload_window)}",
              "bist": f"memory BIST, {microseconds(args.bist_window)} after bist_mode rises"}
rows = []
for name, corner in jobs:
    total_mw, macro_internal_mw, pad_mw = figures[(name, corner)]
    core_mw = total_mw - macro_internal_mw + priced[name][corner] - pad_mw
    rows.append([conditions[name], corner, f"{core_mw:.1f} mW", f"{core_mw / volts[corner]:.1f} mA", f"{pad_mw:.2f} mW",
                 f"{priced[name][corner]:.1f} mW", f"{macro_internal_mw:.1f} mW"])
header = ["condition", "corner", "core power", "VDD current", "pad power", "SRAMs per access", "SRAMs, router"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
table = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
table += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
table.append(rule)
lines = [f"Core period {args.period_ns} ns, {netlist}, database {args.database}.", "", *table, ""]
(out / "supply_currents.rst").write_text("\n".join(lines))
print("\n".join(table))
print(f"supply-currents: table in {out / 'supply_currents.rst'}")

#!/usr/bin/env python3
"""Peak-workload power at the slow corner with the SRAMs priced per access, and the supply drop and EM it implies."""
import argparse
import json
import re
import sys
from pathlib import Path

import simulation
from sram_power import access_energies, count_accesses

PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--simulate", required=True, help="command; {files} and {top} are filled in")
parser.add_argument("--flop-models", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", action="append", default=["tb/inb_tb.sv", "tb/power_window.sv"])
parser.add_argument("--period-ns", default="8.474")
parser.add_argument("--window", default="1097000:284000", help="FROM:LENGTH in ns of the workload run")
parser.add_argument("--router", required=True, help="router command for the power report")
parser.add_argument("--database", required=True)
parser.add_argument("--spef", required=True, help="parasitics at the slow corner")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--lib", action="append", default=[], help="slow-corner Liberty, the SRAMs' among them")
parser.add_argument("--report", required=True, help="sign-off report.json with power_mw and ir_drop_mv")
parser.add_argument("--em-log", required=True, help="check-em log of the same sign-off run")
parser.add_argument("--supply-volts", type=float, default=1.08)
parser.add_argument("--drop-pct", type=float, default=1.6)
parser.add_argument("--out", default="build/checks/peak")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def fail(message):
    print(f"check-peak-power: FAIL {message}")
    sys.exit(1)


def router_power(vcd, begin_ns, end_ns):
    settings = dict(POWER_DB=args.database, POWER_LIBS=" ".join(args.lib), POWER_SDC=args.sdc,
                    POWER_SPEF=args.spef, POWER_BEGIN=str(round(begin_ns * 1000)),
                    POWER_END=str(round(end_ns * 1000)), POWER_VCD=str(vcd))
    groups, _, _ = simulation.power_report(args.router, settings, out / "power.log", args.timeout, "the window")
    if "Macro" not in groups or "Pad" not in groups:
        raise simulation.CannotRun(f"no macro or pad figure in the power report, see {out / 'power.log'}")
    return groups["Total"][3] * 1e3, groups["Macro"][0] * 1e3, groups["Pad"][3] * 1e3


def worst_em(path):
    rows = re.findall(r"^(\w+)\s+([0-9.]+)\s+[0-9.]+\s+\S+\s+\S", Path(path).read_text(), re.M)
    if not rows:
        raise simulation.CannotRun(f"{path} has no check-em table")
    return max(((float(ratio), layer) for layer, ratio in rows))


out = Path(args.out).resolve()
netlist = Path(args.netlist)
if not netlist.exists():
    fail(f"netlist {netlist} is missing")
start, length = (float(value) for value in args.window.split(":"))

try:
    report = json.loads(Path(args.report).read_text())["figures"]
    # the sign-off drop leaves the pads' own current out
    measured_mw = report["power_mw"] - report["pad_power_mw"]
    measured_drop_mv = report["ir_drop_mv"]
    measured_em, em_layer = worst_em(args.em_log)
    energies = access_energies(args.lib)

    models = [simulation.delayed_cell_models(args.flop_models, out / "models")] + [Path(path) for path in args.model]
    for path in models + [Path(path) for path in args.bench]:
        if not path.exists():
            raise simulation.CannotRun(f"{path} is missing")
    text = netlist.read_text()
    cells = {name: cell for cell, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", text, re.M)}
    stubs, _ = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    files = models + [stubs, netlist] + [Path(path) for path in args.bench]
    vcd = out / "workload.vcd"
    words = ["+test=workload", f"+window_from_ns={start:g}", f"+window_ns={length:g}", f"+window_file={vcd}",
             f"+period_ns={args.period_ns}"]
    status, log, log_path, seconds = simulation.run(args.simulate, files, ["inb_tb", "power_window"], words,
                                                    out, "workload", args.timeout)
    print(f"check-peak-power: workload: {seconds:.0f} s, log {log_path}")
    if not simulation.bench_passed(status, log):
        fail(f"the workload run did not pass on the netlist, see {log_path}")
    window = re.search(r"^WINDOW (\S+) (\S+)$", log, re.M)
    steady_from = re.search(r"^FIGURE power_from_ns (\d+)$", log, re.M)
    steady_to = re.search(r"^FIGURE power_to_ns (\d+)$", log, re.M)
    if not window or not steady_from or not steady_to:
        raise simulation.CannotRun(f"the workload run printed no window or no steady section, see {log_path}")
    begin, end = float(window.group(1)), float(window.group(2))
    steady = (float(steady_from.group(1)), float(steady_to.group(1)))

    # only the steady 2.5 MS/s section with every channel on is the peak workload
    print(f"check-peak-power: dump {begin:.0f} to {end:.0f} ns, steady section {steady[0]:.0f} to {steady[1]:.0f} ns")
    if begin < steady[0] - 1000.0 or end > steady[1] + 1000.0 or end - begin < 0.5 * (steady[1] - steady[0]):
        fail("the dump does not cover the steady section of the workload run")

    memories, counts = count_accesses(vcd, begin, end, cells)
    total_mw, tool_macro_mw, pad_mw = router_power(vcd, begin, end)
except simulation.CannotRun as error:
    fail(str(error))

if len(memories) != 12:
    fail(f"{len(memories)} SRAM instances in the dump, not 12")
span_s = (end - begin) * 1e-9
priced_mw = 0.0
print(f"{'instance':<24} {'reads':>7} {'writes':>7} {'mW':>7}")
for scope in sorted(memories):
    cell = cells.get(scope)
    if cell is None:
        fail(f"no SRAM cell in the netlist for {scope}")
    milliwatts = sum(energies[cell][state] * number for state, number in counts[scope].items()
                     if state in energies[cell]) * 1e-12 / span_s * 1e3
    priced_mw += milliwatts
    print(f"{scope:<24} {counts[scope]['101']:>7} {counts[scope]['110']:>7} {milliwatts:7.2f}")

corrected_mw = total_mw - tool_macro_mw + priced_mw
core_mw = corrected_mw - pad_mw
scale = core_mw / measured_mw
drop_mv = measured_drop_mv * scale
drop_limit_mv = args.drop_pct / 100.0 * args.supply_volts * 1000.0
em_ratio = measured_em * scale
print(f"check-peak-power: router {total_mw:.2f} mW with SRAM internal power {tool_macro_mw:.2f} mW from pin "
      f"probabilities; priced per access {priced_mw:.2f} mW")
print(f"check-peak-power: peak {corrected_mw:.2f} mW, without pads {core_mw:.2f} mW, "
      f"{scale:.2f} times the {measured_mw:.2f} mW without pads of the sign-off run")
print(f"check-peak-power: estimate, scaled from the sign-off run: drop {drop_mv:.1f} mV (limit {drop_limit_mv:.1f}), "
      f"worst EM ratio {em_ratio:.2f} on {em_layer} (limit 1.00)")
failed = []
if drop_mv > drop_limit_mv:
    failed.append(f"drop {drop_mv:.1f} mV over {drop_limit_mv:.1f} mV")
if em_ratio > 1.0:
    failed.append(f"EM ratio {em_ratio:.2f} over 1.00")
if failed:
    fail("; ".join(failed))
print("check-peak-power: PASS")

#!/usr/bin/env python3
"""Reset races of the testbench on the final netlist with delays: one test at one corner."""
import argparse
import re
import sys
from pathlib import Path

import simulation

PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]
# the timing-check summary follows the verdict
NOT_BENCH = ("- ", "[tchk]")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--test", required=True, choices=["race_fifo", "race_ring"])
parser.add_argument("--window", required=True, metavar="FROM:TO:STEP",
                    help="offsets in ps of the reset pin's fall from the clock pin's edge")
parser.add_argument("--simulate-timed", required=True,
                    help="simulator command; {files}, {top}, {sdf} and {checks} are filled in")
parser.add_argument("--sdf", required=True, help="delays of the netlist at one corner")
parser.add_argument("--flop-models", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", action="append",
                    default=["tb/sram_fault.sv", "tb/reset_race_probe.sv", "tb/inb_tb.sv"])
parser.add_argument("--plusarg", action="append", default=[])
parser.add_argument("--join", action="append", default=[], metavar="INSTANCE:PIN=VALUE",
                    help="connect one pin to a constant (1'b0) or to the net on another pin (@INSTANCE:PIN) in a copy "
                         "of the netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

failed = []
prefix = f"check-reset-race: {args.test}:"


def pin_pattern(instance, pin):
    return re.compile(rf"(^\s*\w+\s+{re.escape(instance)}\s*\([^;]*?\.{pin}\()\s*([^(){{}},;]*?)\s*(\))", re.M)


def joined(text):
    """The netlist with each --join applied, each pin found once."""
    for entry in args.join:
        target, value = entry.split("=", 1)
        instance, pin = target.rsplit(":", 1)
        if value.startswith("@"):
            source, source_pin = value[1:].rsplit(":", 1)
            found = pin_pattern(source, source_pin).search(text)
            if not found:
                raise simulation.CannotRun(f"no pin {source_pin} on {source}")
            # an escaped name ends at a space
            value = found.group(2) + (" " if found.group(2).startswith("\\") else "")
        text, count = pin_pattern(instance, pin).subn(lambda match: f"{match.group(1)}{value}{match.group(3)}", text,
                                                      count=1)
        if count != 1:
            raise simulation.CannotRun(f"no pin {pin} on {instance}")
        print(f"{prefix} {instance} pin {pin} joined to {value}")
    return text


def judge(status, log, log_path):
    problem, counts = simulation.sdf_coverage(log)
    if counts:
        print(f"{prefix} {simulation.sdf_coverage_text(counts)}")
    if problem:
        failed.append(f"{problem}, see {log_path}")
    checks = re.search(r"^\[tchk\] .*: (\d+) violation\(s\) on (\d+) instance\(s\)$", log, re.M)
    if checks:
        print(f"{prefix} {checks.group(1)} timing-check reports on {checks.group(2)} instances, not judged")
    summary = re.findall(rf"^\[[^]]*\] {args.test}: .*$", log, re.M)
    for line in summary + re.findall(r"^BENCH FAIL.*$", log, re.M)[:12]:
        print(f"{prefix} {line}")
    if not any(re.search(r" trials from ", line) for line in summary):
        failed.append(f"the run printed no summary of its trials, see {log_path}")
    if not simulation.bench_passed(status, log, NOT_BENCH):
        failed.append(f"the testbench failed, see {log_path}")


out = Path(args.out).resolve()
try:
    window = re.fullmatch(r"(-?\d+):(-?\d+):(\d+)", args.window)
    if not window:
        raise simulation.CannotRun(f"--window {args.window} is not FROM:TO:STEP in ps")
    netlist = Path(args.netlist)
    models = [Path(args.flop_models)] + [Path(path) for path in args.model]
    for path in [netlist, Path(args.sdf)] + models + [Path(path) for path in args.bench]:
        if not path.exists():
            raise simulation.CannotRun(f"{path} is missing")
    text = netlist.read_text()
    if args.join:
        out.mkdir(parents=True, exist_ok=True)
        netlist = out / "joined_netlist.v"
        netlist.write_text(joined(text))
    count, cells = simulation.sram_bist_clock_paths(args.sdf, out / "delays.sdf")
    print(f"{prefix} {args.sdf}: {count} SRAM read delays from A_CLK repeated for A_BIST_CLK, {cells} SRAM cells")
    stubs, _ = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    report = out / "checks.tsv"
    report.unlink(missing_ok=True)
    command = args.simulate_timed.replace("{sdf}", str(out / "delays.sdf")).replace("{checks}", str(report))
    words = [f"+test={args.test}", f"+race_from_ps={window.group(1)}", f"+race_to_ps={window.group(2)}",
             f"+race_step_ps={window.group(3)}"] + args.plusarg
    status, log, log_path, seconds = simulation.run(command, models + [stubs, netlist] + [Path(path) for path in args.bench],
                                                    "inb_tb", words, out, args.test, args.timeout)
    print(f"{prefix} {seconds:.0f} s, log {log_path}")
    judge(status, log, log_path)
except simulation.CannotRun as problem:
    failed.append(str(problem))

for problem in failed:
    print(f"{prefix} FAIL {problem}")
if failed:
    sys.exit(1)
print(f"{prefix} PASS")

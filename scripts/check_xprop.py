#!/usr/bin/env python3
"""Four-state run of the chip: no control output may be unknown once the resets end."""
import argparse
import json
import re
import sys
from pathlib import Path

import simulation

PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--simulate", required=True, help="command for the text; {files} and {top} are filled in")
parser.add_argument("--simulate-netlist", help="command for a netlist")
parser.add_argument("--netlist", help="synthesized netlist, run after the text")
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", default="tb/xprop_tb.sv")
parser.add_argument("--plusarg", action="append", default=[])
parser.add_argument("--out", default="build/checks/xprop")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

failed = []


def judge(name, status, log, log_path, seconds):
    for line in re.findall(r"^XPROP .*$", log, re.M)[:12]:
        print(f"check-xprop: {name}: {line}")
    print(f"check-xprop: {name}: {seconds:.0f} s, log {log_path}")
    if status != 0:
        failed.append(f"{name}: simulator exited with {status}")
    elif not re.search(r"^XPROP \d+ samples", log, re.M) or not re.search(r"^XPROP PASS$", log, re.M):
        failed.append(f"{name}: unknown control output or no verdict, see {log_path}")


out = Path(args.out)
design = json.loads(Path(args.design).read_text())
models = [Path(path) for path in args.model]
try:
    for path in models + [Path(path) for path in design["files"]]:
        if not path.exists():
            raise simulation.CannotRun(f"{path} is missing")
    files = models + [Path(path) for path in design["files"]] + [Path(args.bench)]
    judge("text", *simulation.run(args.simulate, files, "xprop_tb", args.plusarg, out, "text", args.timeout))

    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.exists():
            raise simulation.CannotRun(f"netlist {netlist} is missing")
        stubs, _ = simulation.stub_models(netlist.read_text(), simulation.module_names(models), out / "models", PHYSICAL)
        files = models + [stubs, netlist, Path(args.bench)]
        judge("netlist", *simulation.run(args.simulate_netlist or args.simulate, files, "xprop_tb", args.plusarg,
                                         out, "netlist", args.timeout))
except simulation.CannotRun as problem:
    failed.append(str(problem))

for problem in failed:
    print(f"check-xprop: FAIL {problem}")
if failed:
    sys.exit(1)
print("check-xprop: PASS")

#!/usr/bin/env python3
"""Scan shift through both chains of a netlist, in the four-state simulator."""
import argparse
import re
import sys
from pathlib import Path

import simulation
from scan_chains import CHAINS, PHYSICAL, ChainError, read_chains, tie_pin

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--simulate", required=True, help="command; {files} and {top} are filled in")
parser.add_argument("--flop-models", required=True, help="the kit's cell models, copied with a delay on Q")
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", default="tb/scan_tb.sv")
parser.add_argument("--flow-log", action="append", default=[], help="logs that may hold the stitching report")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--break-link", metavar="CHAIN:POSITION",
                    help="tie the scan input of one flop low in a copy of the netlist")
args = parser.parse_args()


def fail(message):
    print(f"check-scan: FAIL {message}")
    sys.exit(1)


def flow_report(paths):
    for path in paths:
        if Path(path).exists():
            match = re.search(r"chain 0 has (\d+) flops, chain 1 has (\d+) flops and (\d+) lockup latches",
                              Path(path).read_text(errors="replace"))
            if match:
                return [int(value) for value in match.groups()], path
    return None, None


netlist = Path(args.netlist)
try:
    text, instances, _, scan_flops, chains = read_chains(netlist)
except ChainError as problem:
    fail(str(problem))
print(f"check-scan: {netlist}: {len(instances)} instances, {scan_flops} scan flops")

# chains by tracing
lengths, inversions, latch_count, traced = [], [], 0, []
for chain, (links, latches, inverted) in enumerate(chains):
    flops = [name for name, _ in links]
    lengths.append(len(flops))
    inversions.append(int(inverted))
    latch_count += latches
    traced.extend(flops)
    print(f"check-scan: chain {chain} has {len(flops)} flops and {latches} lockup latches"
          f"{', inverting' if inverted else ''}")

report, report_path = flow_report(args.flow_log)
if report is None:
    print("check-scan: no stitching report in the flow logs, lengths from tracing alone")
elif report != lengths + [latch_count]:
    fail(f"traced {lengths} flops and {latch_count} latches, the flow reported {report} in {report_path}")
else:
    print(f"check-scan: lengths agree with {report_path}")

# a broken copy, to show that the shift fails
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if args.break_link:
    chain, position = (int(value) for value in args.break_link.split(":"))
    victim = traced[sum(lengths[:chain]) + position]
    try:
        text = tie_pin(text, victim, "SCD", "1'b0")
    except ChainError as problem:
        fail(str(problem))
    netlist = out / "broken_netlist.v"
    netlist.write_text(text)
    print(f"check-scan: scan input of {victim} (chain {chain}, flop {position}) tied low in {netlist}")

# simulation
try:
    models = [simulation.delayed_cell_models(args.flop_models, out / "models")] + [Path(path) for path in args.model]
    for path in models:
        if not path.exists():
            raise simulation.CannotRun(f"model {path} is missing")
    stubs, stubbed = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    if stubbed:
        print(f"check-scan: no model needed for {', '.join(stubbed)}")
    plusargs = [f"+chain{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={value}" for chain, value in enumerate(inversions)]
    plusargs += [f"+seed={args.seed}"]
    status, log, log_path, seconds = simulation.run(
        args.simulate, models + [stubs, netlist, Path(args.bench)], "scan_tb", plusargs, out, "shift", args.timeout)
except simulation.CannotRun as problem:
    fail(str(problem))

results = re.findall(r"SCAN chain (\d): length (\d+), (\d+) bits compared, (\d+) differ", log)
for line in re.findall(r"^SCAN chain .*$", log, re.M)[:12]:
    print(f"check-scan: {line}")
print(f"check-scan: simulated in {seconds:.0f} s, log {log_path}")
if status != 0:
    fail(f"simulator exited with {status}, see {log_path}")
if len(results) != CHAINS or not re.search(r"^SCAN PASS$", log, re.M) or "SCAN FAIL" in log:
    fail(f"shift did not pass, see {log_path}")
print("check-scan: PASS")

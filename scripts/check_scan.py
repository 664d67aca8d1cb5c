#!/usr/bin/env python3
"""Scan shift through both chains of a netlist, in the four-state simulator."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import simulation

CHAINS = 2
PASS_THROUGH = r"sg13g2_(buf|dlygate4sd\d|dlygate)\w*"
INVERTING = r"sg13g2_inv\w*"
PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]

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


def parse_netlist(text):
    instances = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        instances[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name.strip(), pin))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        loads[right].extend(loads.get(left, []))
    return instances, loads


def chain_sinks(net, instances, loads, inverted, seen):
    """Chain inputs fed by a net, through buffers and inverters."""
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if pin == "SCD" and "SCE" in pins:
            found.append((name, "flop", inverted))
        elif pin == "D" and "GATE_N" in pins:
            found.append((name, "latch", inverted))
        elif pin == "c2p" and re.search(r"scan_out", pins.get("pad", "")):
            found.append((name, "end", inverted))
        elif pin == "A" and name not in seen and (re.fullmatch(PASS_THROUGH, cell) or re.fullmatch(INVERTING, cell)):
            seen.add(name)
            output = pins.get("X") or pins.get("Y")
            flip = inverted ^ bool(re.fullmatch(INVERTING, cell))
            found.extend(chain_sinks(output, instances, loads, flip, seen))
    return found


def trace(chain, instances, loads):
    pad = [name for name, (cell, pins) in instances.items()
           if "p2c" in pins and re.fullmatch(rf"scan_in\[{chain}\]", pins.get("pad", ""))]
    if len(pad) != 1:
        fail(f"no single input pad on scan_in[{chain}]")
    net = instances[pad[0]][1]["p2c"]
    flops, latches, inverted = [], 0, False
    while True:
        sinks = chain_sinks(net, instances, loads, inverted, set())
        if len(sinks) != 1:
            where = flops[-1] if flops else pad[0]
            fail(f"chain {chain} forks or stops after {where} ({len(sinks)} chain inputs on its output)")
        name, kind, inverted = sinks[0]
        if kind == "end":
            return flops, latches, inverted, pad[0]
        if kind == "flop":
            flops.append(name)
        else:
            latches += 1
        if len(flops) > len(instances):
            fail(f"chain {chain} runs in a loop")
        net = instances[name][1]["Q"]


def flow_report(paths):
    for path in paths:
        if Path(path).exists():
            match = re.search(r"chain 0 has (\d+) flops, chain 1 has (\d+) flops and (\d+) lockup latches",
                              Path(path).read_text(errors="replace"))
            if match:
                return [int(value) for value in match.groups()], path
    return None, None


netlist = Path(args.netlist)
if not netlist.exists():
    fail(f"netlist {netlist} is missing")
text = netlist.read_text()
instances, loads = parse_netlist(text)
scan_flops = sum(1 for cell, pins in instances.values() if "SCD" in pins and "SCE" in pins)
print(f"check-scan: {netlist}: {len(instances)} instances, {scan_flops} scan flops")

# chains by tracing
lengths, inversions, latch_count, traced = [], [], 0, []
for chain in range(CHAINS):
    flops, latches, inverted, pad = trace(chain, instances, loads)
    lengths.append(len(flops))
    inversions.append(int(inverted))
    latch_count += latches
    traced.extend(flops)
    print(f"check-scan: chain {chain} has {len(flops)} flops and {latches} lockup latches"
          f"{', inverting' if inverted else ''}")
if len(set(traced)) != scan_flops:
    fail(f"the chains hold {len(set(traced))} of {scan_flops} scan flops")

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
    escaped = re.escape(victim)
    pattern = re.compile(rf"(^\s*\w+\s+{escaped}\s*\(.*?\.SCD\s*\()\s*[^()]*?\s*(\))", re.M | re.S)
    text, count = pattern.subn(r"\g<1>1'b0\2", text, count=1)
    if count != 1:
        fail(f"could not cut the scan input of {victim}")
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

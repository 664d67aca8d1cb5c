#!/usr/bin/env python3
"""Worst slack by path class, and SRAM clock arrivals beside their read registers, from a sign-off run."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = [
    ("sram_read", "SRAM read data into the read registers"),
    ("sram_input", "registers into SRAM inputs, functional"),
    ("sram_bist", "registers into SRAM inputs, BIST"),
    ("equalizer", "equalizer multipliers and adder tree to the slicer"),
    ("detector", "detector accumulators"),
    ("recon", "reconstruction and merge"),
    ("crossing", "FIFOs and crossings"),
    ("gate", "clock-gate enables"),
    ("ports", "ports"),
    ("other", "other paths"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder with timing/MODE/CORNER/sta.tsv")
parser.add_argument("--modes", default="func,bist")
parser.add_argument("--setup-corner", default="slow_1p08V_125C")
parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
parser.add_argument("--latency", help="clock arrivals at the slow corner (make excerpts' latency_CORNER.txt)")
parser.add_argument("--title", default="")
args = parser.parse_args()


def fail(message):
    print(f"path-classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unit(pin):
    return pin.rsplit("/", 1)[0]


def path_class(start, end):
    if "/" in start and start.split("/")[-1].startswith("A_DOUT"):
        return "sram_read"
    if "/" in end and ".u_mem/" in end:
        return "sram_bist" if end.split("/")[-1].startswith("A_BIST") else "sram_input"
    if end.endswith("/GATE") and ".u_gate" in end:
        return "gate"
    if "/" not in start or "/" not in end:
        return "ports"
    cell = unit(end)
    if re.search(r"\.u_(fse_eq|slicer)\.", cell):
        return "equalizer"
    if ".u_imp_detect." in cell:
        return "detector"
    if re.search(r"\.u_(recon|blanker)\.", cell):
        return "recon"
    if re.search(r"u_smp_fifo|u_fmt_tx\.u_fifo|u_xr_|u_cfg_ring|u_sync", cell + " " + unit(start)):
        return "crossing"
    return "other"


def read_slacks(mode, corner, kind):
    path = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        if len(fields) < 7:
            fail(f"{path}: unparsed slack line: {line}")
        end, start, slack = fields[5], fields[6], float(fields[4])
        if end not in slacks or slack < slacks[end][0]:
            slacks[end] = (slack, start)
    if not slacks:
        fail(f"{path} has no {kind} slack lines")
    return slacks


if args.title:
    print(args.title)
    print()
print("Worst slack by path class, from timing/MODE/CORNER/sta.tsv of the run (one line for each endpoint, its worst")
print(f"path). Setup at {args.setup_corner}, hold at {args.hold_corner}; the worse of the modes {args.modes}.")
print()
setup = defaultdict(list)
hold = defaultdict(list)
for mode in args.modes.split(","):
    for end, (slack, start) in read_slacks(mode, args.setup_corner, "max").items():
        setup[path_class(start, end)].append((slack, end, start, mode))
    for end, (slack, start) in read_slacks(mode, args.hold_corner, "min").items():
        hold[path_class(start, end)].append((slack, end, start, mode))
print(f"{'class':<52}{'ends':>7}{'failing':>9}{'setup ns':>10}{'hold ns':>9}  worst setup endpoint")
for name, text in CLASSES:
    ends = {end for _, end, _, _ in setup[name]}
    failing = {end for slack, end, _, _ in setup[name] if slack < 0}
    worst_setup = min(setup[name], default=None)
    worst_hold = min(hold[name], default=None)
    print(f"{text:<52}{len(ends):>7}{len(failing):>9}"
          f"{worst_setup[0] if worst_setup else float('nan'):>10.3f}{worst_hold[0] if worst_hold else float('nan'):>9.3f}"
          f"  {worst_setup[1] if worst_setup else '-'}")

if args.latency:
    arrivals = {}
    for line in Path(args.latency).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "sink" and fields[1] == "core_clk":
            arrivals[fields[2]] = float(fields[3])
    if not arrivals:
        fail(f"{args.latency} has no core_clk sinks")
    print()
    print(f"Clock arrival of core_clk at each SRAM's clock pin and at its own read registers ({Path(args.latency).name}).")
    print("Advance is the registers' mean arrival less the SRAM pin's.")
    print()
    print(f"{'SRAM':<24}{'A_CLK ns':>10}{'registers':>11}{'mean ns':>9}{'advance ns':>12}")
    for pin in sorted(name for name in arrivals if name.endswith(".u_mem/A_CLK")):
        wrapper = pin[: -len(".u_mem/A_CLK")]
        registers = [arrival for name, arrival in arrivals.items()
                     if name.startswith(wrapper + ".") and re.search(r"\.(dout|u_read\w*\.\w+)\[", name)]
        if not registers:
            fail(f"no read registers of {wrapper} in {args.latency}")
        mean = sum(registers) / len(registers)
        print(f"{wrapper.replace('u_core.', ''):<24}{arrivals[pin]:>10.3f}{len(registers):>11}{mean:>9.3f}"
              f"{mean - arrivals[pin]:>12.3f}")

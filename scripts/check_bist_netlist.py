#!/usr/bin/env python3
"""Memory BIST on the final netlist, without and with memory faults, and its power beside the workload's."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import simulation

PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]
COVERAGE = 0.95
# the pin watch and the timing-check summary follow the verdict
NOT_BENCH = ("- ", "[tchk]", "BIST PINS")
# sampled on every core edge once the bench checks its control outputs, until the run ends
BIST_PINS = """`timescale 1ns/1ps

module bist_pins;

  int unknown = 0;
  real first = -1.0;

  always @(posedge inb_tb.core_clk)
    if (inb_tb.x_check && inb_tb.core_rst_n === 1'b1 && $isunknown({inb_tb.bist_done, inb_tb.bist_fail})) begin
      if (unknown == 0) first = $realtime;
      unknown++;
    end

  final $display("BIST PINS unknown %0d first %0.1f", unknown, first);

endmodule
"""

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--simulate", required=True, help="command; {files} and {top} are filled in")
parser.add_argument("--flop-models", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--bench", action="append", default=["tb/sram_fault.sv", "tb/inb_tb.sv", "tb/power_window.sv"])
parser.add_argument("--period-ns", default="8.474")
parser.add_argument("--simulate-timed",
                    help="command for the runs with delays; {files}, {top}, {sdf} and {checks} are filled in")
parser.add_argument("--sdf", help="delays of the netlist, for --simulate-timed")
parser.add_argument("--router", help="router command for the power report; without it no power is reported")
parser.add_argument("--database")
parser.add_argument("--spef")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--bist-window", default="20000:20000", help="FROM:LENGTH in ns after bist_mode rises")
parser.add_argument("--workload-window", default="1200000:10000", help="FROM:LENGTH in ns of the workload run")
parser.add_argument("--headroom", type=float, default=1.25, help="BIST power over workload power allowed")
parser.add_argument("--tie", metavar="INSTANCE:PIN=VALUE", help="tie one pin in a copy of the netlist")
parser.add_argument("--fault", action="append", default=[], metavar="CASE=GROUP",
                    help="a memory fault of the bench (hist_4-read1-17) and the group it must fail, or pass")
parser.add_argument("--faults-only", action="store_true", help="run the fault cases alone")
parser.add_argument("--out", default="build/checks/bist")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

failed = []


def fail(message):
    print(f"check-bist-netlist: FAIL {message}")
    sys.exit(1)


def bench_run(name, plusargs, window):
    status, log, log_path, seconds, vcd, window = simulation.window_run(args.simulate, files, plusargs, window,
                                                                        args.period_ns, out, name, args.timeout)
    lines = simulation.bench_lines(log, NOT_BENCH)
    for line in [line for line in lines if line.startswith("[")][-3:] + re.findall(r"^BENCH FAIL.*$", log, re.M)[:3]:
        print(f"check-bist-netlist: {name}: {line}")
    print(f"check-bist-netlist: {name}: {seconds:.0f} s, log {log_path}")
    passed = simulation.bench_passed(status, log, NOT_BENCH)
    if not passed:
        failed.append(f"{name} run did not pass on the netlist, see {log_path}")
    return passed, vcd, window


def fault_run(case, expected):
    """A fault case alone, judged by the bench and again by the status that it prints."""
    name = f"fault_{case}"
    bench = [Path(path) for path in args.bench if Path(path).name != "power_window.sv"]
    words = ["+test=bist_fault", f"+bist_fault={case}", f"+period_ns={args.period_ns}"]
    status, log, log_path, seconds = simulation.run(command(name), models + [stubs, netlist] + bench, "inb_tb",
                                                    words, out, name, args.timeout)
    placed = re.findall(r"^\[[^]]*\] fault \d+ bit \d+ in (.+)$", log, re.M)
    result = re.search(rf"^\[[^]]*\] BIST fault {re.escape(case)}: done (\S) fail (\S) group (\d+)", log, re.M)
    for line in placed[:1] + ([result.group(0)] if result else []) + re.findall(r"^BENCH FAIL.*$", log, re.M)[:3]:
        print(f"check-bist-netlist: {name}: {line}")
    print(f"check-bist-netlist: {name}: {seconds:.0f} s, log {log_path}")
    if len(placed) != 1:
        failed.append(f"{case}: the fault was placed in {len(placed)} macro models, see {log_path}")
    if not result:
        failed.append(f"{case}: the run printed no BIST result, see {log_path}")
        return
    done, fail_bit, group = result.group(1), result.group(2), int(result.group(3))
    if expected == "pass":
        if (done, fail_bit) != ("1", "0"):
            failed.append(f"{case}: expected a passing BIST, read done {done} fail {fail_bit} group {group}")
    elif (done, fail_bit, group) != ("1", "1", int(expected)):
        failed.append(f"{case}: expected a failing BIST in group {expected}, read done {done} fail {fail_bit} "
                      f"group {group}")
    if not simulation.bench_passed(status, log, NOT_BENCH):
        failed.append(f"{case}: the bench did not pass on the netlist, see {log_path}")
    if args.simulate_timed:
        annotation(log, log_path)
        timing_checks(name, log, log_path)


def command(name):
    if not args.simulate_timed:
        return args.simulate
    report = out / f"{name}_checks.tsv"
    report.unlink(missing_ok=True)
    return args.simulate_timed.replace("{sdf}", str(sdf)).replace("{checks}", str(report))


def bist_clock_paths(source, target):
    """Copy the delays with each SRAM's A_CLK to A_DOUT rows repeated for A_BIST_CLK."""
    out.mkdir(parents=True, exist_ok=True)
    count, cells = simulation.sram_bist_clock_paths(source, target)
    print(f"check-bist-netlist: {source}: {count} SRAM read delays from A_CLK repeated for A_BIST_CLK, "
          f"{cells} SRAM cell entries, in {target}")
    return target


def annotation(log, log_path):
    """The simulator's summary of the SDF it applied; any cell or instance left without delays fails."""
    problem, counts = simulation.sdf_coverage(log)
    if counts:
        print(f"check-bist-netlist: {simulation.sdf_coverage_text(counts)}")
    if problem:
        failed.append(f"{problem}, see {log_path}")


def timing_checks(name, log, log_path):
    """Count and list the models' timing-check reports, which do not stop the run."""
    summary = re.search(r"^\[tchk\] timing checks .*?unit (\d+)(ps|fs|ns)\): (\d+) violation\(s\) on (\d+) "
                        r"instance\(s\)$", log, re.M)
    report = out / f"{name}_checks.tsv"
    if not summary or not report.exists():
        failed.append(f"the {name} run gave no timing-check report, see {log_path}")
        return
    tick_ns = int(summary.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[summary.group(2)]
    reported, reported_instances = int(summary.group(3)), int(summary.group(4))
    rows = []
    with open(report) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if not {"t", "instance", "cell", "check"} <= set(header):
            failed.append(f"{report} has no column of time, instance, cell or check")
            return
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[header.index("t")].isdigit():
                failed.append(f"{report}: a row that cannot be read: {line.strip()}")
                return
            rows.append(dict(zip(header, fields)))
    instances = {row["instance"] for row in rows}
    if len(rows) != reported or len(instances) != reported_instances:
        failed.append(f"{report} holds {len(rows)} reports on {len(instances)} instances, the run counted "
                      f"{reported} on {reported_instances}")
        return
    by_kind = defaultdict(list)
    by_instance = Counter()
    for row in rows:
        by_kind[(row["cell"], row["check"])].append(row)
        by_instance[(row["instance"], row["cell"], row["check"])] += 1
    lines = [f"{'cell':<34} {'check':<10} {'reports':>8} {'instances':>9} {'first ns':>10} {'last ns':>10}"]
    for (cell, check), group in sorted(by_kind.items(), key=lambda item: -len(item[1])):
        times = [int(row["t"]) * tick_ns for row in group]
        lines.append(f"{cell:<34} {check:<10} {len(group):>8} {len({row['instance'] for row in group}):>9} "
                     f"{min(times):>10.1f} {max(times):>10.1f}")
    lines += ["", f"{'reports':>8}  instance, cell, check"]
    lines += [f"{number:>8}  {instance} {cell} {check}"
              for (instance, cell, check), number in by_instance.most_common()]
    (out / f"{name}_checks.txt").write_text("\n".join(lines) + "\n")
    print(f"check-bist-netlist: {name}: {len(rows)} timing-check reports on {len(instances)} instances, "
          f"listed in {out / f'{name}_checks.txt'}")
    for line in lines[1:1 + len(by_kind)]:
        print(f"check-bist-netlist: {name}:   {line}")


def timed_bist_run():
    """The fault-free bist run with delays, with a watch on bist_done and bist_fail after the first reset."""
    name = "bist"
    watch = out / "bist_pins.sv"
    watch.write_text(BIST_PINS)
    bench = [Path(path) for path in args.bench if Path(path).name != "power_window.sv"]
    words = ["+test=bist", f"+period_ns={args.period_ns}"]
    status, log, log_path, seconds = simulation.run(command(name), models + [stubs, netlist] + bench + [watch],
                                                    ["inb_tb", "bist_pins"], words, out, name, args.timeout)
    lines = simulation.bench_lines(log, NOT_BENCH)
    for line in [line for line in lines if line.startswith("[")][-8:] + re.findall(r"^BENCH FAIL.*$", log, re.M)[:3]:
        print(f"check-bist-netlist: {name}: {line}")
    print(f"check-bist-netlist: {name}: {seconds:.0f} s, log {log_path}")
    annotation(log, log_path)
    timing_checks(name, log, log_path)
    if not simulation.bench_passed(status, log, NOT_BENCH):
        failed.append(f"the bist run did not pass with delays, see {log_path}")
    notes = [re.search(pattern, log, re.M) for pattern in (r"^\[[^]]*\] BIST done after ",
                                                           r"^\[[^]]*\] after BIST: .* bist 10 ",
                                                           r"^\[[^]]*\] BIST ran again after core_rst_n ")]
    if not all(notes):
        failed.append(f"the bist run did not report both BIST runs done and passed, see {log_path}")
    pins = re.search(r"^BIST PINS unknown (\d+) first (\S+)$", log, re.M)
    if not pins:
        failed.append(f"the bist run printed no watch of bist_done and bist_fail, see {log_path}")
    elif int(pins.group(1)):
        failed.append(f"bist_done or bist_fail unknown at {pins.group(1)} core edges, first at {pins.group(2)} ns")


def vcd_steps(vcd, window):
    """The window in the dump's own time steps."""
    with open(vcd) as stream:
        header = stream.read(4096)
    scale = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", header)
    if not scale:
        raise simulation.CannotRun(f"{vcd} has no timescale")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)] * int(scale.group(1))
    return int(round(float(window.group(1)) / unit)), int(round(float(window.group(2)) / unit))


def power(name, vcd, window):
    begin, end = vcd_steps(vcd, window)
    settings = dict(POWER_DB=args.database, POWER_LIBS=" ".join(args.lib), POWER_SDC=args.sdc,
                    POWER_SPEF=args.spef, POWER_BEGIN=str(begin), POWER_END=str(end), POWER_VCD=str(vcd))
    log_path = out / f"{name}_power.log"
    groups, annotated, unannotated = simulation.power_report(args.router, settings, log_path, args.timeout,
                                                             f"the {name} run")
    milliwatts = groups["Total"][3] * 1000.0
    macro_mw = groups["Macro"][3] * 1000.0 if "Macro" in groups else 0.0
    share = annotated / max(1, annotated + unannotated)
    print(f"check-bist-netlist: {name}: {milliwatts:.2f} mW, of which macros "
          f"{macro_mw:.2f} mW, over {(end - begin) * 1e-6:.1f} us of the "
          f"dump, activity on {share:.1%} of the pins, log {log_path}")
    if share < COVERAGE:
        failed.append(f"the {name} run's activity reaches only {share:.1%} of the pins")
    return milliwatts


out = Path(args.out).resolve()
netlist = Path(args.netlist)
if not netlist.exists():
    fail(f"netlist {netlist} is missing")
text = netlist.read_text()
if args.tie:
    target, value = args.tie.split("=")
    instance, pin = target.rsplit(":", 1)
    pattern = re.compile(rf"(^\s*\w+\s+{re.escape(instance)}\s*\(.*?\.{pin}\()\s*[^(){{}},]*?\s*(\))", re.M | re.S)
    text, count = pattern.subn(rf"\g<1>{value}\2", text, count=1)
    if count != 1:
        fail(f"no scalar pin {pin} on {instance}")
    netlist = out / "tied_netlist.v"
    out.mkdir(parents=True, exist_ok=True)
    netlist.write_text(text)
    print(f"check-bist-netlist: {instance} pin {pin} tied to {value} in {netlist}")

try:
    if args.simulate_timed:
        if args.router:
            raise simulation.CannotRun("power is reported from the runs without delays, not with --simulate-timed")
        if not args.sdf or not Path(args.sdf).exists():
            raise simulation.CannotRun(f"no delay file {args.sdf} for the runs with delays")
        sdf = bist_clock_paths(Path(args.sdf), out / "delays.sdf")
        # the SDF times the flops, so the kit's models run as they are
        models = [Path(args.flop_models)] + [Path(path) for path in args.model]
    else:
        models = [simulation.delayed_cell_models(args.flop_models, out / "models")]
        models += [Path(path) for path in args.model]
    for path in models + [Path(path) for path in args.bench]:
        if not path.exists():
            raise simulation.CannotRun(f"{path} is missing")
    stubs, _ = simulation.stub_models(text, simulation.module_names(models), out / "models", PHYSICAL)
    files = models + [stubs, netlist] + [Path(path) for path in args.bench]

    for entry in args.fault:
        case, _, expected = entry.partition("=")
        if not re.fullmatch(r"[0-7]|pass", expected):
            raise simulation.CannotRun(f"--fault {entry}: the expectation is a group from 0 to 7, or pass")
        fault_run(case, expected)
    if args.faults_only:
        if not args.fault:
            raise simulation.CannotRun("--faults-only without a --fault")
    elif args.simulate_timed:
        timed_bist_run()
    else:
        bist_passed, bist_vcd, bist_window = bench_run("bist", ["+test=bist", "+window_after_bist"],
                                                       args.bist_window)
    if args.router and not args.faults_only:
        workload_passed, workload_vcd, workload_window = bench_run("workload", ["+test=workload"],
                                                                   args.workload_window)
        for name, window in (("bist", bist_window), ("workload", workload_window)):
            if not window:
                raise simulation.CannotRun(f"the {name} run wrote no activity window")
        missing = [path for path in [args.database, args.spef] + args.lib if not path or not Path(path).exists()]
        if missing:
            raise simulation.CannotRun(f"missing for the power report: {', '.join(map(str, missing))}")
        bist_power = power("bist", bist_vcd, bist_window)
        workload_power = power("workload", workload_vcd, workload_window)
        print(f"check-bist-netlist: BIST {bist_power:.2f} mW, workload {workload_power:.2f} mW, "
              f"ratio {bist_power / workload_power:.2f} (allowed {args.headroom:g})")
        if bist_power > args.headroom * workload_power:
            failed.append(f"BIST draws {bist_power / workload_power:.2f} times the workload's power")
except simulation.CannotRun as problem:
    failed.append(str(problem))

for problem in failed:
    print(f"check-bist-netlist: FAIL {problem}")
if failed:
    sys.exit(1)
print("check-bist-netlist: PASS")

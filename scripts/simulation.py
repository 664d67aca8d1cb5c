"""Simulator runs shared by the project's own checks."""
import os
import re
import shlex
import subprocess
import time
from pathlib import Path


class CannotRun(Exception):
    pass


def delayed_cell_models(source, folder):
    """Copy the kit's cell models with 0.1 ns on every flip-flop output.

    With zero-delay cells, a flop behind a longer chain of clock buffers can take the value that
    another flop launched on the same edge, and some simulators then drop bits in a shift register.
    The delay on Q keeps every flop of one edge sampling before any of them changes.
    """
    text = Path(source).read_text()
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    changed = 0
    for index, module in enumerate(modules):
        if re.search(r"\bihp_dff\w*\s*\(", module):
            module, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", r"\1buf #0.1 (\2,", module, flags=re.M)
            modules[index] = module
            changed += count
    if not changed:
        raise CannotRun(f"no flip-flop output found in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / Path(source).name
    target.write_text("".join(modules))
    return target


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", Path(path).read_text(), re.M))
    return names


def stub_models(netlist_text, known, folder, allowed):
    """Empty modules for physical cells that have no simulation model (bond pads, fill)."""
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist_text, re.M))
    used -= {"module", "input", "output", "wire", "assign", "inout"}
    missing = sorted(used - known)
    unknown = [name for name in missing if not any(re.fullmatch(pattern, name) for pattern in allowed)]
    if unknown:
        raise CannotRun(f"no model for {', '.join(unknown[:5])}")
    lines = []
    for name in missing:
        instance = re.search(rf"^\s*{name}\s+\S+\s*\((.*?)\);", netlist_text, re.M | re.S)
        pins = sorted(set(re.findall(r"\.(\w+)\s*\(", instance.group(1))))
        lines.append(f"module {name} ({', '.join(pins)});")
        lines.extend(f"  input {pin};" for pin in pins)
        lines.append("endmodule")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "physical_cells.v"
    target.write_text("\n".join(lines) + "\n")
    return target, missing


def run(command, files, top, plusargs, folder, name, timeout):
    """Run the simulator on a file list; a missing tool or a time-out raises CannotRun."""
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{name}.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    # several tops repeat the option that names the top
    tops = [top] if isinstance(top, str) else list(top)
    words = []
    for word in shlex.split(command):
        words.append(word.format(files=file_list, top=tops[0]))
        if "{top}" in word:
            for other in tops[1:]:
                words += [words[-2], word.format(files=file_list, top=other)]
    words += list(plusargs)
    log = folder / f"{name}.log"
    (folder / f"{name}.cmd").write_text(" ".join(shlex.quote(word) for word in words) + "\n")
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=os.getcwd())
    except FileNotFoundError:
        raise CannotRun(f"simulator not found: {words[0]}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} still running after {timeout} s, see {log}")
    seconds = time.time() - start
    return result.returncode, log.read_text(errors="replace"), log, seconds


def sram_bist_clock_paths(source, target):
    """Copy the delays with each SRAM's A_CLK to A_DOUT rows repeated for A_BIST_CLK, and return the number of
    rows copied and of SRAM cell entries.

    The SRAM Liberty times A_DOUT from A_CLK alone, so the SDF leaves the model's A_BIST_CLK path at its
    1.0 ns default. The wrappers put both clock pins on one net, and the simulator then takes the shorter
    path for every read, functional reads included, which hides the 6.4 ns access time at the slow corner.
    """
    text = Path(source).read_text()
    pattern = re.compile(r"^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)$", re.M)
    text, count = pattern.subn(lambda row: f"{row.group(0)}\n{row.group(1)}(IOPATH A_BIST_CLK {row.group(2)} "
                                           f"{row.group(3)}", text)
    cells = len(re.findall(r'^\s*\(CELLTYPE "RM_IHPSG13_\w+"\)', text, re.M))
    if not count:
        raise CannotRun(f"{source} has no A_CLK to A_DOUT delay of an SRAM")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    return count, cells


def sdf_coverage(log):
    """The simulator's summary of the SDF that it applied, as a problem and the counts. The problem names a run
    without delays, a summary that cannot be read, or a cell, instance or path row left without delays, and is
    None otherwise. The counts, where they could be read, are matched cells, cells, instances in full, in part
    and without delays, and path rows at the model's default."""
    found = re.search(r"^\[sdf\] .*$", log, re.M)
    if not found:
        return "the run applied no delays", None
    line = found.group(0)
    fields = {name: re.search(pattern, line) for name, pattern in (
        ("cells", r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)"),
        ("errors", r"parse errors (\d+)"),
        ("coverage", r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, "
                     r"(\d+) path rows at default\)"))}
    if not all(fields.values()):
        return "the delay summary could not be read", None
    matched, cells, missing, mismatched = (int(value) for value in fields["cells"].groups())
    full, annotatable, partial, bare, default_rows = (int(value) for value in fields["coverage"].groups())
    counts = dict(matched=matched, cells=cells, full=full, annotatable=annotatable, partial=partial, bare=bare,
                  default_rows=default_rows)
    if matched != cells or missing or mismatched or int(fields["errors"].group(1)) or bare or default_rows:
        return "delays missing from the run", counts
    return None, counts


def sdf_coverage_text(counts):
    """The counts of sdf_coverage in one line."""
    return (f"delays on {counts['matched']} of {counts['cells']} cells, {counts['full']} of "
            f"{counts['annotatable']} instances in full, {counts['partial']} in part, {counts['bare']} without, "
            f"{counts['default_rows']} path rows at the model's default")


def bench_lines(log, skipped=("- ",)):
    """The bench's own lines of a log. Lines that start with one of skipped (the simulator's closing lines, watches
    bound beside the bench) may follow the verdict and are left out."""
    return [line for line in log.splitlines() if line.strip() and not line.startswith(skipped)]


def bench_passed(status, log, skipped=("- ",)):
    """The simulator exited with 0, the bench's last own line is BENCH PASS and no BENCH FAIL stands in the log."""
    lines = bench_lines(log, skipped)
    return status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in log


def window_run(command, files, plusargs, window, period_ns, folder, name, timeout, tops=()):
    """A testbench run that dumps the activity of a window given as START:LENGTH in ns, with more bench tops
    if given. Returns the run's status, log, log path and seconds, the dump's path and the window that the
    bench printed (or None)."""
    start, length = window.split(":")
    dump = folder / f"{name}.vcd"
    words = list(plusargs) + [f"+window_from_ns={start}", f"+window_ns={length}", f"+window_file={dump}",
                              f"+period_ns={period_ns}"]
    status, log, log_path, seconds = run(command, files, ["inb_tb", "power_window", *tops], words, folder, name,
                                         timeout)
    printed = re.search(r"^WINDOW (\S+) (\S+)$", log, re.M)
    return status, log, log_path, seconds, dump, printed


def power_report(router, settings, log_path, timeout, what):
    """Run the router's power report on a dump window; returns each group's four figures in W and the
    annotation counts. A missing report, a failed run or a time-out raises CannotRun."""
    environment = dict(os.environ, POWER_SCOPE="inb_tb/dut", **settings)
    try:
        with open(log_path, "w") as stream:
            result = subprocess.run(router.split() + ["scripts/power_activity.tcl"], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"power of {what} still running after {timeout} s")
    log = Path(log_path).read_text(errors="replace")
    groups = {}
    for name, *figures in re.findall(r"^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M):
        groups[name] = [float(figure) for figure in figures]
    annotated = re.search(r"^vcd\s+(\d+)\s*\n\s*unannotated\s+(\d+)", log, re.M)
    if result.returncode != 0 or "Total" not in groups or not annotated:
        raise CannotRun(f"no power report for {what}, see {log_path}")
    return groups, int(annotated.group(1)), int(annotated.group(2))

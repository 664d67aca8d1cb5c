#!/usr/bin/env python3
"""Timing-check reports of a timed netlist run, each tied to its check in the cell model and classified."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
# checks that a report names, by the model's check that makes them
KINDS = {
    "setuphold": {"setup", "hold"},
    "recrem": {"recovery", "removal"},
    "setup": {"setup"},
    "hold": {"hold"},
    "recovery": {"recovery"},
    "removal": {"removal"},
    "width": {"width"},
    "period": {"period"},
    "skew": {"skew"},
    "nochange": {"nochange"},
}
SINGLE = {"width", "period"}
LIST_HEADER = "check\tcell\treference\tdata\tinstance\tt_ref\tt_event\tlimit\tstate\n"
GROUPS_SHOWN = 6


class CannotParse(Exception):
    pass


def instance_name(name, scope=None):
    """The hierarchical name without the netlist's escapes, and below the scope if one is given."""
    name = re.sub(r"[\\\s]", "", name)
    if scope and name.startswith(scope + "."):
        name = name[len(scope) + 1:]
    return name


def read_report(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != REPORT_HEADER:
            raise CannotParse(f"{path}:1: not the expected header: {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != len(REPORT_HEADER) or not re.fullmatch(r"\$\w+", fields[3])
                    or not all(re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7))):
                raise CannotParse(f"{path}:{number}: cannot parse: {line.rstrip()}")
            time, instance, cell, check, reference, event, limit, short = fields
            rows.append((int(time), instance, cell, check[1:], int(reference), int(event), int(limit), int(short)))
    return rows


def read_sites(path):
    sites = []
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(r"end\t\d+", lines[-1]):
        raise CannotParse(f"{path} has no closing row, so the run did not finish writing it")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
            raise CannotParse(f"{path}:{number}: cannot parse: {line}")
        sites.append((int(fields[0]), fields[1], int(fields[2]), fields[3]))
    if len(sites) != int(lines[-1].split("\t")[1]):
        raise CannotParse(f"{path} has {len(sites)} rows and closes on {lines[-1].split()[1]}")
    return sites


def split_arguments(text):
    arguments, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            arguments.append(current.strip())
            current = ""
            continue
        depth += (character in "([{") - (character in ")]}")
        current += character
    return arguments + [current.strip()]


def event_pin(text):
    """Pin and edge of a check's event, without its condition."""
    match = re.fullmatch(r"(?:(posedge|negedge|edge\s*\[[^\]]*\])\s+)?([A-Za-z_]\w*)(?:\s*\[[^\]]*\])?"
                         r"(?:\s*&&&.*)?", text.strip(), re.S)
    if not match:
        return None
    return match[2], match[1] or ""


def model_checks(paths, cells):
    """Source line of every timing check in the models of the named cells, with its kind and pins."""
    checks = {}
    for path in paths:
        lines = Path(path).read_text(errors="replace").splitlines()
        cell = None
        for number, line in enumerate(lines, 1):
            declared = re.match(r"\s*module\s+(\w+)", line)
            if declared:
                cell = declared[1] if declared[1] in cells else None
            if not cell:
                continue
            check = re.match(r"\s*\$(\w+)\s*\(", line)
            if not check or check[1] not in KINDS:
                continue
            statement = line
            ahead = number
            while ";" not in statement and ahead < len(lines):
                statement += " " + lines[ahead]
                ahead += 1
            body = re.search(r"\((.*)\)\s*;", statement, re.S)
            arguments = split_arguments(body[1]) if body else []
            reference = event_pin(arguments[0]) if arguments else None
            data = None if check[1] in SINGLE else (event_pin(arguments[1]) if len(arguments) > 1 else None)
            if reference is None or (check[1] not in SINGLE and data is None):
                raise CannotParse(f"{path}:{number}: cannot read the pins of {statement.strip()}")
            checks[(cell, number)] = (check[1], reference, data or ("", ""))
    return checks


def classify(report, sites, models, scope=None):
    """Rows of (check, cell, reference pin, data pin, instance, t_ref, t_event, limit, state), where the state is
    the value of a net that the plug-in was given at each report; raises CannotParse."""
    rows = read_report(report)
    placed = read_sites(sites)
    if len(rows) != len(placed):
        raise CannotParse(f"{report} has {len(rows)} rows and {sites} {len(placed)}")
    checks = model_checks(models, {row[2] for row in rows})

    # The two lists order the reports of one time step differently, so they are paired by time and instance.
    # Two reports of one instance in one time step pair by check kind, and where both kinds agree the counts
    # of each class stay exact but their times may swap.
    waiting = defaultdict(list)
    for number, (time, instance, line, state) in enumerate(placed, 1):
        waiting[(time, instance_name(instance))].append((number, line, state))
    listed = []
    for number, (_, instance, cell, kind, reference_time, event_time, limit, _) in enumerate(rows, 2):
        candidates = waiting.get((max(reference_time, event_time), instance_name(instance)), [])
        for candidate in candidates:
            check = checks.get((cell, candidate[1]))
            if check is None:
                raise CannotParse(f"{sites}:{candidate[0]}: no timing check of {cell} at line {candidate[1]} "
                                  "of the models")
            if kind in KINDS[check[0]]:
                candidates.remove(candidate)
                break
        else:
            raise CannotParse(f"{report}:{number}: no {kind} check of {instance} at "
                              f"{max(reference_time, event_time)} in {sites}")
        (reference, reference_edge), (data, data_edge) = check[1], check[2]
        listed.append((kind, cell, f"{reference_edge} {reference}".strip(), f"{data_edge} {data}".strip(),
                       instance_name(instance, scope), reference_time, event_time, limit, candidate[2]))
    return listed


def write_list(listed, path):
    with open(path, "w") as stream:
        stream.write(LIST_HEADER)
        for row in listed:
            stream.write("\t".join(map(str, row)) + "\n")


def read_list(path):
    with open(path) as stream:
        if stream.readline() != LIST_HEADER:
            raise CannotParse(f"{path} is not a list of timing-check reports")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise CannotParse(f"{path}:{number}: cannot parse: {line.rstrip()}")
            yield fields


def group_name(instance):
    """Scope of an instance, with its own bit and generate indices made wild."""
    scope, _, leaf = instance.rpartition(".")
    leaf = re.sub(r"\[\d+\]", "[*]", leaf)
    leaf = re.sub(r"\d+$", "*", leaf)
    return f"{scope}.{leaf}" if scope else leaf


def pin_name(pin):
    return re.sub(r"^(posedge|negedge|edge\S*) ", "", pin)


def summary(lists):
    """A table by check, cell and pins, with reports, instances and reports by state at each list, and the
    instance groups."""
    counts = defaultdict(Counter)
    states = defaultdict(lambda: defaultdict(Counter))
    instances = defaultdict(lambda: defaultdict(set))
    for column, path in enumerate(lists):
        for kind, cell, reference, data, instance, *_, state in read_list(path):
            key = (kind, cell, pin_name(reference), pin_name(data) or "-")
            counts[key][column] += 1
            states[key][column][state] += 1
            instances[key][column].add(instance)
    names = [Path(path).parent.name for path in lists]
    lines = ["\t".join(["check", "cell", "reference", "data"]
                       + [f"{name} {what}" for name in names for what in ("reports", "instances", "by state")]
                       + ["groups"])]
    for key in sorted(counts, key=lambda key: -sum(counts[key].values())):
        everywhere = set().union(*instances[key].values())
        groups = Counter(group_name(instance) for instance in everywhere)
        shown = ", ".join(f"{group}: {count}" for group, count in groups.most_common(GROUPS_SHOWN))
        if len(groups) > GROUPS_SHOWN:
            shown += f", and {len(groups) - GROUPS_SHOWN} more groups"
        cells = []
        for column in range(len(lists)):
            by_state = " ".join(f"{state}={count}" for state, count in sorted(states[key][column].items()))
            cells += [str(counts[key][column]), str(len(instances[key][column])), by_state or "-"]
        lines.append("\t".join(list(key) + cells + [shown]))
    totals = []
    for column in range(len(lists)):
        everywhere = set().union(*(instances[key][column] for key in instances))
        totals += [str(sum(counts[key][column] for key in counts)), str(len(everywhere)), ""]
    lines.append("\t".join(["all", "", "", ""] + totals + [""]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    classifying = commands.add_parser("classify", help="tie a run's reports to their checks")
    classifying.add_argument("report", help="the simulator's list of violations")
    classifying.add_argument("sites", help="the plug-in's list of the same violations")
    classifying.add_argument("--model", action="append", required=True, help="cell and macro models of the run")
    classifying.add_argument("--scope", help="the instance of the netlist in the bench")
    classifying.add_argument("--out", required=True, help="folder of the list and the summary")
    summarizing = commands.add_parser("summary", help="one table for the lists of several runs")
    summarizing.add_argument("lists", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "classify":
            out = Path(args.out)
            listed = classify(args.report, args.sites, args.model, args.scope)
            write_list(listed, out / "timing_checks.txt")
            (out / "timing_checks_summary.txt").write_text(summary([out / "timing_checks.txt"]))
            print(f"timing checks: {len(listed)} reports classified in {out / 'timing_checks_summary.txt'}")
        else:
            sys.stdout.write(summary(args.lists))
    except (CannotParse, OSError) as problem:
        print(f"timing checks: FAIL {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()

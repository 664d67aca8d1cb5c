"""SRAM energy per access from the Liberty tables, and accesses counted in a dump of the netlist."""
import re
from collections import Counter, defaultdict
from pathlib import Path

import simulation

# each port's clock and the three levels that select its energy
PORTS = {"A_CLK": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}


def access_energies(paths, clock="A_CLK"):
    """Energy in pJ of one rising clock edge of each SRAM cell, keyed by the MEN, WEN, REN levels of its when."""
    names = PORTS[clock]
    energies = {}
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(RM_IHPSG13_\w+?)\"?\s*\)", text, re.M):
            found = re.compile(rf"\bpin\s*\(\s*\"?{clock}\"?\s*\)").search(text, cell.end())
            if not found:
                raise simulation.CannotRun(f"{path}: {cell.group(1)} has no {clock} pin")
            following = re.compile(r"\n\s*pin\s*\(").search(text, found.end())
            body = text[found.end():following.start() if following else len(text)]
            table = {}
            for when, energy in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"?\w*"?\s*\)\s*\{\s*'
                                           r'values\s*\(\s*"?([0-9.eE+-]+)', body):
                levels = {}
                for term in when.split("&"):
                    term = term.strip()
                    levels[term.lstrip("!")] = "0" if term.startswith("!") else "1"
                if set(levels) == set(names):
                    table["".join(levels[name] for name in names)] = float(energy)
            if len(table) != 8:
                raise simulation.CannotRun(f"{path}: {clock} of {cell.group(1)} has {len(table)} of 8 access energies")
            energies[cell.group(1)] = table
    return energies


def count_accesses(vcd, begin_ns, end_ns, names, clock="A_CLK"):
    """Rising clock edges of every SRAM instance in the window, by the MEN, WEN, REN levels just before the edge."""
    levels_of = PORTS[clock]
    ports = (clock,) + levels_of
    ids = defaultdict(list)
    scopes = []
    counts = defaultdict(Counter)
    scale = None
    with open(vcd, "rb") as stream:
        for raw in stream:
            line = raw.decode(errors="replace")
            if line.startswith("$timescale"):
                found = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", line + stream.readline().decode())
                scale = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                               "fs": 1e-6}[found.group(2)]
            elif line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope") and scopes:
                scopes.pop()
            elif line.startswith("$var") and scopes and scopes[-1] in names and line.split()[4] in ports:
                words = line.split()
                ids[words[3].encode()].append((scopes[-1], words[4]))
            elif line.startswith("$enddefinitions"):
                break
        if scale is None:
            raise simulation.CannotRun(f"{vcd} has no timescale")
        # keep only instances that have all four pins
        pins = defaultdict(set)
        for refs in ids.values():
            for scope, pin in refs:
                pins[scope].add(pin)
        memories = {scope for scope, found in pins.items() if found == set(ports)}
        ids = {key: [ref for ref in refs if ref[0] in memories] for key, refs in ids.items()}
        level = defaultdict(lambda: 120)
        begin, end = begin_ns / scale, end_ns / scale
        time = 0
        for line in stream:
            if line[0] == 35:
                time = int(line[1:])
                if time > end:
                    break
                continue
            refs = ids.get(line[1:].rstrip())
            if not refs:
                continue
            for scope, pin in refs:
                before = level[(scope, pin)]
                level[(scope, pin)] = line[0]
                if pin == clock and before == 48 and line[0] == 49 and begin <= time < end:
                    state = bytes([level[(scope, name)] for name in levels_of])
                    counts[scope][state.decode()] += 1
    return memories, counts

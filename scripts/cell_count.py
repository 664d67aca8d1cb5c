#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind, with buffers and ties apart from the logic."""
import os
import re
import sys
from collections import Counter

KINDS = [
    ("pads", r"sg13g2_IOPad.*"),
    ("macros", r"RM_IHPSG13_.*"),
    ("buffers", r"sg13g2_(buf|dlygate).*"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("flops", r"sg13g2_s?df.*"),
    ("latches", r"sg13g2_dl[hl].*"),
    ("clock gates", r"sg13g2_s?lgcp.*"),
    ("logic", r"sg13g2_.*"),
]


def areas():
    found = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(lef_dir, "sg13g2_stdcell.lef"), os.path.join(lef_dir, "sg13g2_io.lef")]
    paths += [os.path.join(sram_dir, name) for name in os.listdir(sram_dir)]
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            found[name] = float(width) * float(height)
    return found


def main():
    netlist = open(sys.argv[1]).read()
    masters = Counter(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", netlist, re.M))
    area = areas()
    counts, sums = Counter(), Counter()
    for master, count in masters.items():
        kind = next(kind for kind, pattern in KINDS if re.fullmatch(pattern, master))
        counts[kind] += count
        sums[kind] += count * area.get(master, 0.0)
    print(f"{'kind':<12} {'cells':>7} {'area um2':>12}")
    for kind, _ in KINDS:
        print(f"{kind:<12} {counts[kind]:>7} {sums[kind]:>12.0f}")
    cells = sum(counts[kind] for kind in ("logic", "flops", "latches", "clock gates"))
    cell_area = sum(sums[kind] for kind in ("logic", "flops", "latches", "clock gates", "buffers", "ties"))
    print(f"{'cells':<12} {cells:>7} {'':>12}  (without buffers, ties, pads and macros)")
    print(f"{'total':<12} {sum(counts.values()):>7} {cell_area:>12.0f}  (area of standard cells)")
    if not cells:
        print("no standard cells found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

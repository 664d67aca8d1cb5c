#!/usr/bin/env python3
"""Effect of the context repair (specification, Reconstruction): runs a case
through the model with and without the repair and counts the decisions and
soft symbols that differ.  The figures in the specification's table come
from this script on the bench's workload case."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import inb_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def compare(case_dir):
    after, _ = model.run_case(case_dir, repair=True)
    before, _ = model.run_case(case_dir, repair=False)
    if len(after.decisions) != len(before.decisions):
        raise RuntimeError("the two runs gave different symbol counts")
    differ = [a for a, b in zip(after.decisions, before.decisions) if a != b]
    symbols = sum(a != b for a, b in zip(after.output, before.output))
    blocks = {(d[0], d[1]) for d in differ}
    positions = sorted({d[2] for d in differ})
    return {
        "decisions": len(after.decisions),
        "decisions that differ": len(differ),
        "soft symbols that differ": symbols,
        "blocks with a differing decision": len(blocks),
        "blocks": len([b for b in after.blocks if b[2]]),
        "symbol indices that differ": positions,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("case", nargs="?", default=os.path.join(ROOT, "tests", "cases", "workload"))
    args = parser.parse_args()
    if not os.path.exists(os.path.join(args.case, "in.hex")):
        print("no case in %s" % args.case)
        return 1
    figures = compare(args.case)
    print("case %s" % os.path.relpath(args.case, ROOT))
    for name, value in figures.items():
        print("%-34s %s" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())

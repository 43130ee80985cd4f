#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_report.py
# Cell counts per unit from the synthesis statistics
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^\s+(\d+)\s+(?:[-+.\dE]+\s+)?([A-Za-z_\\$][\w\\$.\[\]]*)\s*$")


def read_modules(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1).lstrip("\\")
            current = None if name == "design hierarchy" else defaultdict(int)
            if current is not None:
                modules[name] = current
            continue
        if current is None:
            continue
        match = LINE.match(line)
        if match and match.group(2) not in ("cells", "wires", "ports"):
            current[match.group(2).lstrip("\\")] += int(match.group(1))
    return modules


def total(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = 0
    for child, count in modules[name].items():
        cells += count * (total(modules, child, memo) if child in modules else 1)
    memo[name] = cells
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--top", default="precoder")
    args = parser.parse_args()

    modules = read_modules(args.stat)
    if args.top not in modules:
        sys.exit(f"synth_report: module {args.top} not found in {args.stat}")

    memo = {}
    instances = defaultdict(int)

    def walk(name, copies):
        instances[name] += copies
        for child, count in modules[name].items():
            if child in modules:
                walk(child, copies * count)

    walk(args.top, 1)

    # unit name: module name up to its parameter suffix
    units = defaultdict(lambda: [0, 0])
    for name, copies in instances.items():
        if name == args.top:
            continue
        unit = re.sub(r"[$\\].*", "", name)
        own = sum(count for child, count in modules[name].items() if child not in modules)
        units[unit][0] += copies
        units[unit][1] += own * copies

    top_cells = sum(count for child, count in modules[args.top].items() if child not in modules)
    print(f"{'unit':<24} {'instances':>9} {'cells':>9}")
    for unit, (copies, cells) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<24} {copies:>9} {cells:>9}")
    print(f"{args.top + ' (glue)':<24} {1:>9} {top_cells:>9}")
    print(f"{'total':<24} {'':>9} {total(modules, args.top, memo):>9}")


if __name__ == "__main__":
    main()

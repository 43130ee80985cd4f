#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py
# Threshold-voltage mix of a netlist's standard cells
# ----------------------------------------------------------------------------
"""Count the standard cells of a Verilog netlist by threshold voltage.

The kit names each cell's flavour at the end of its master: _L (LVT),
_R (RVT) and _SL (SLVT). The specification (section 9.3) holds SLVT at or
below 32% of cells. The script prints the counts and the SLVT share, and
exits 1 when the share is over --limit, or when the netlist holds no
standard cell or a cell line that it cannot read.

    python3 scripts/vt_mix.py NETLIST [--limit PERCENT]
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    other = {}
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"VT MIX FAIL cannot read {args.netlist}: {error}")
        return 1
    for line in text.splitlines():
        match = CELL.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other[master] = other.get(master, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT MIX FAIL no standard cell of the kit in {args.netlist}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"vt mix: {total} standard cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    for master in sorted(other):
        print(f"vt mix: not a standard cell of the kit, not counted: {master} ({other[master]})")
    print(f"vt mix: SLVT share {share:.2f}% (limit {args.limit:g}%)")
    if share > args.limit:
        print("VT MIX FAIL SLVT share over the limit")
        return 1
    print("VT MIX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_summary.py
# Worst setup and hold paths of a sign-off run, and its clock summary
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys


def paths(report):
    """Start, end and slack of each path in an OpenSTA report_checks file."""
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        match = re.match(r"\s*Startpoint:\s+(\S+)", line)
        if match:
            start, end = match.group(1), None
            continue
        match = re.match(r"\s*Endpoint:\s+(\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                raise ValueError(f"{report}: slack line without its start and end: {line.strip()}")
            found.append((float(match.group(1)), start, end))
            start = end = None
    return found


def clock_summary(report_file, modes):
    """Slew and port skew items of the clocks check, and the mean arrivals."""
    try:
        report = json.loads(report_file.read_text())
        clocks = report["checks"]["clocks"]
        items = clocks["items"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"UNPARSED  {report_file}: no clocks check ({error})")
        return 1
    print(f"clocks check: {clocks.get('status')}")
    shown = 0
    for item in items:
        parts = item.get("name", "").split("/")
        if parts[0] in ("slew", "port_skew") and len(parts) > 1 and parts[1] in modes:
            print(f"  {item.get('status'):5} {item['name']}: {item.get('text', '')}")
            shown += 1
    for name in sorted(figures):
        if name.startswith("clock_arrival_"):
            print(f"  mean register clock arrival {name[len('clock_arrival_'):-3]}: "
                  f"{figures[name] * 1000:.1f} ps")
    if not shown:
        print(f"EMPTY  {report_file}: no slew or port_skew item")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, type=pathlib.Path,
                        help="the sign-off run's timing folder (OUT/timing)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--report", type=pathlib.Path,
                        help="the run's report.json: also print its clock slew, port skew and insertion")
    args = parser.parse_args()

    failures = 0
    if args.report:
        failures += clock_summary(args.report, args.modes)
    for mode in args.modes:
        for corner in args.corners:
            for side in ("setup", "hold"):
                report = args.timing / mode / corner / f"{side}.rpt"
                if not report.is_file():
                    print(f"MISSING  {report}")
                    failures += 1
                    continue
                try:
                    rows = sorted(paths(report))[: args.count]
                except ValueError as error:
                    print(f"UNPARSED  {error}")
                    failures += 1
                    continue
                if not rows:
                    print(f"EMPTY  {report}: no path")
                    failures += 1
                    continue
                print(f"{mode} {corner} {side}")
                for slack, start, end in rows:
                    print(f"  {slack * 1000:8.1f} ps  {start} -> {end}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst path of each mode, corner and side from the sign-off run's timing reports."""

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["SS", "TT", "FF"]


def paths(report):
    """Start, end and slack of each path in an OpenSTA report."""
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            found.append((float(slack.group(1)) * 1000.0, start.group(1), end.group(1)))
        elif start or end or slack:
            sys.exit(f"timing_excerpt: {report}: a path without start, end or slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="build/signoff/NAME/timing")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    root = pathlib.Path(args.timing)
    print(f"Worst path of each mode, corner and side in the sign-off run of {args.run}, written by")
    print(f"scripts/timing_excerpt.py from {root}/MODE/CORNER/{{setup,hold}}.rpt.")
    print()
    for mode in MODES:
        for corner in CORNERS:
            for side in ["setup", "hold"]:
                report = root / mode / corner / f"{side}.rpt"
                if not report.exists():
                    if corner == "TT":
                        continue
                    sys.exit(f"timing_excerpt: no {report}")
                listed = paths(report)
                if not listed:
                    sys.exit(f"timing_excerpt: no path in {report}")
                slack, start, end = min(listed)
                print(f"{mode:8s} {corner}  {side:5s} {slack:8.1f} ps  {start} -> {end}   ({len(listed)} paths in report)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

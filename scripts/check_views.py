#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def read_def(path):
    die, pins, units = None, set(), None
    section = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif die is None and (match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = [int(value) / units for value in match.groups()]
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section and (match := re.match(r"\s*- (\S+) \+ NET \S+ \+ DIRECTION", line)):
                pins.add(match.group(1))
    return die, pins


def main():
    parser = argparse.ArgumentParser(description="Read the GDS view back in KLayout and compare it with the DEF")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="pukaki_ans")
    arguments = parser.parse_args()

    failed = False

    def verdict(status, text):
        nonlocal failed
        print(f"{status:<6} {'gds':<10} {text}")
        failed = failed or status == "FAIL"

    die, pins = read_def(arguments.def_path)
    if die is None or not pins:
        verdict("FAIL", f"no DIEAREA or no PINS in {arguments.def_path}")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        verdict("FAIL", f"KLayout can't read {arguments.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        verdict("FAIL", f"top cells {tops}, expected only {arguments.top}")
        return 1
    top = layout.cell(arguments.top)
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 1e-3 for a, b in zip(outline, die)):
        verdict("FAIL", f"bounding box {outline} differs from the DEF's die {die}")
    else:
        verdict("PASS", f"{arguments.top} is the only top cell, its bounding box equals the die {die}")

    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(pins - labels)
    if missing:
        verdict("FAIL", f"{len(missing)} of the DEF's {len(pins)} pins have no label, first {missing[:5]}")
    else:
        verdict("PASS", f"every one of the DEF's {len(pins)} pins has a label in the top cell")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

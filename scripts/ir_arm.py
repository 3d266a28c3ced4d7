#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
LIMIT_PCT = 3.0  # at 1.25 times the peak workload's power
POWER_SCALE = 1.25


class Unreadable(Exception):
    pass


def die_side(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise Unreadable(f"{def_path} has no UNITS or two-point DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    if x0 != 0 or y0 != 0 or abs((x1 - x0) - (y1 - y0)) > 1e-6:
        raise Unreadable(f"{def_path}: die ({x0}, {y0}) to ({x1}, {y1}) is not a square at the origin")
    return x1


def column(header, word, needed=True):
    for index, name in enumerate(header):
        if word in re.findall(r"[a-z]+", name.lower()):
            return index
    if needed:
        raise Unreadable(f"no column named '{word}' in {header}")
    return None


# One row a pin: instance, terminal, layer, x and y in um, voltage in V
def read_voltages(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        raise Unreadable(f"{path} holds no voltages")
    header = [name.strip() for name in rows[0]]
    x_column = column(header, "x")
    y_column = column(header, "y")
    voltage_column = column(header, "voltage")
    labels = [index for index in (column(header, "instance", False), column(header, "terminal", False)) if index is not None]
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            x, y, volts = float(row[x_column]), float(row[y_column]), float(row[voltage_column])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: can't read '{','.join(row)}'")
        nodes.append((x, y, volts, "/".join(row[index] for index in labels if index < len(row))))
    return nodes


def main():
    parser = argparse.ArgumentParser(description="Static IR drop in the southeast arm, from the sign-off ir check's pin voltages")
    parser.add_argument("results", help="the ir folder of a sign-off run, with NET.voltage.csv for each net")
    side = parser.add_mutually_exclusive_group(required=True)
    side.add_argument("--def", dest="def_path", help="DEF of the checked layout, for the die side")
    side.add_argument("--side", type=float, help="die side in um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT / POWER_SCALE,
                        help="drop at the workload's power, percent of the supply (default %(default).1f)")
    arguments = parser.parse_args()

    failed = False

    def verdict(status, text):
        nonlocal failed
        print(f"{status:<6} {'ir_arm':<12} {text}")
        failed = failed or status == "FAIL"

    side_um = arguments.side
    if side_um is None:
        try:
            side_um = die_side(arguments.def_path)
        except (OSError, Unreadable) as error:
            verdict("FAIL", f"no die side: {error}")

    for net, grounded in ((arguments.power, False), (arguments.ground, True)):
        path = Path(arguments.results) / f"{net}.voltage.csv"
        try:
            nodes = read_voltages(path)
        except (OSError, Unreadable) as error:
            verdict("FAIL", f"{net}: {error}")
            continue
        if side_um is None:
            verdict("FAIL", f"{net}: {len(nodes)} pins read, but the arm is not known without the die side")
            continue
        half = side_um / 2

        # Coordinates outside the die mean another unit than um, and an empty arm a wrong side.
        outside = [node for node in nodes if not (-1 <= node[0] <= side_um + 1 and -1 <= node[1] <= side_um + 1)]
        if outside:
            verdict("FAIL", f"{net}: {len(outside)} pins lie outside the {side_um:.2f} um die, first at {outside[0][:2]}")
            continue
        arm = [node for node in nodes if node[0] > half and node[1] < half]
        if not arm:
            verdict("FAIL", f"{net}: no pin in the southeast arm (x > {half:.2f} um, y < {half:.2f} um) of {path}")
            continue

        def drop(node):
            return node[2] if grounded else SUPPLY_V - node[2]

        worst = max(arm, key=drop)
        overall = max(nodes, key=drop)
        share = 100 * drop(worst) / SUPPLY_V
        text = (f"{net} {'rise' if grounded else 'drop'} {share:.2f}% ({1000 * drop(worst):.1f} mV) at ({worst[0]:.1f}, {worst[1]:.1f}) {worst[3]}, "
                f"limit {arguments.limit:.2f}%; {POWER_SCALE * share:.2f}% at {POWER_SCALE} times the power, "
                f"limit {POWER_SCALE * arguments.limit:.2f}%; {len(arm)} of {len(nodes)} pins in the arm, "
                f"{100 * drop(overall) / SUPPLY_V:.2f}% worst over the die")
        verdict("FAIL" if share > arguments.limit else "PASS", text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

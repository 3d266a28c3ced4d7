#!/usr/bin/env python3
"""The scan order's repair (scripts/scan_chains.py) on a small placement written here.

A dense body of flops and, to its right, a sparse column reached through one neck flop, with a flop below the
column that only the column's last flop reaches, as the compare_data flops of release-9 lay. One chain runs
through the column in a bad order and ends there. The repair must leave no hop over 40 um, keep every flop on
one chain once, and keep the lengths within two flops. Then a flop out of reach of every other must be left
with its hop, reported.

Then the join of a second clock's path into the first: that path ends on a synchronizer first stage, and no
first stage may stand beside a join, so the path must still go in where its flops lie, with no hop over 40 um.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402

LIMIT = 40.0


def layout(far_flop):
    points = [(4.0 * (k % 12), 4.0 * (k // 12)) for k in range(96)]          # body, 12 by 8
    neck = len(points)
    points.append((70.0, 14.0))                                                # 26 um from the body's edge
    column = list(range(len(points), len(points) + 8))
    points += [(100.0, 4.0 * k) for k in range(8)]                             # 30 um past the neck
    pendant = len(points)
    points.append((100.0, -38.0))                                              # reached from the column's foot only
    lone = None
    if far_flop:
        lone = len(points)
        points.append((40.0, 120.0))                                           # 92 um above the body
    return np.array(points), neck, column, pendant, lone


def chains_of(points, neck, column, pendant, lone):
    body = [k for row in range(8) for k in (range(row * 12, row * 12 + 12) if row % 2 == 0
                                            else range(row * 12 + 11, row * 12 - 1, -1))]
    # The column's flops in a bad order: foot, pendant, then the rest from the top
    tail = [neck, column[-1]] + column[:3] + [pendant] + column[3:-1]
    first = body[:40] + ([lone] if lone is not None else []) + body[40:48]
    second = body[48:] + tail
    return [first, second]


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'}   {name}{': ' + detail if detail and not condition else ''}")
    return condition


def main():
    ok = True
    points, neck, column, pendant, lone = layout(far_flop=False)
    chains = chains_of(points, neck, column, pendant, lone)
    clocks = np.zeros(len(points), dtype=int)
    first_stage = np.zeros(len(points), dtype=bool)
    before = [float(scan_chains.manhattan(points[c[i]], points[c[i + 1]])) for c in chains for i in range(len(c) - 1)]
    ok &= check("the start holds hops over 40 um", max(before) > LIMIT)
    repaired, left = scan_chains.repair(chains, points, clocks, first_stage, LIMIT)
    hops = [float(scan_chains.manhattan(points[c[i]], points[c[i + 1]])) for c in repaired for i in range(len(c) - 1)]
    ok &= check("no hop over 40 um after the repair", not left and max(hops) <= LIMIT, f"longest {max(hops):.1f}")
    ok &= check("every flop once", sorted(m for c in repaired for m in c) == list(range(len(points))))
    sizes = [len(c) for c in repaired]
    ok &= check("lengths within two flops", max(sizes) - min(sizes) <= 2, f"{sizes}")
    ok &= check("the pendant ends a chain beside the column's foot",
                any((c[-1] == pendant and c[-2] == column[0]) or (c[0] == pendant and c[1] == column[0])
                    for c in repaired))

    points, neck, column, pendant, lone = layout(far_flop=True)
    chains = chains_of(points, neck, column, pendant, lone)
    clocks = np.zeros(len(points), dtype=int)
    first_stage = np.zeros(len(points), dtype=bool)
    repaired, left = scan_chains.repair(chains, points, clocks, first_stage, LIMIT)
    stuck = [(repaired[k][i], repaired[k][i + 1]) for k, i in left]
    ok &= check("a flop out of reach keeps its hops, reported", bool(stuck) and all(lone in pair for pair in stuck),
                f"left {stuck}")

    # A row of 20 flops on clk, and 5 pclk flops above its middle whose path ends on a first stage
    points = np.array([(4.0 * k, 0.0) for k in range(20)] + [(36.0 + 4.0 * k, 6.0) for k in range(5)])
    first_stage = np.array([False] * 24 + [True])
    clocks = np.array([0] * 20 + [1] * 5)
    path = scan_chains.join_domains([list(range(20)), list(range(20, 25))], points, first_stage)
    hops = [float(scan_chains.manhattan(points[a], points[b])) for a, b in zip(path, path[1:])]
    joins = [i for i in range(len(path) - 1) if clocks[path[i]] != clocks[path[i + 1]]]
    ok &= check("a path that ends on a first stage joins where it lies", max(hops) <= LIMIT,
                f"longest {max(hops):.1f} um in {path}")
    ok &= check("no first stage beside a join", not any(first_stage[path[i]] or first_stage[path[i + 1]]
                                                        for i in joins), f"{path}")
    ok &= check("every flop once after the join", sorted(path) == list(range(25)))
    print("RESULT", "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

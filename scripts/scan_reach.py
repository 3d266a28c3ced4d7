#!/usr/bin/env python3
"""Moves that bring every group of scan flops within a scan hop of the rest."""

import argparse
import sys

import numpy as np


def manhattan(a, b):
    return np.abs(a[..., 0] - b[..., 0]) + np.abs(a[..., 1] - b[..., 1])


def groups(points, reach):
    """Label of each flop's group: flops within reach of each other, by way of others."""
    count = len(points)
    label = np.full(count, -1)
    order = np.argsort(points[:, 0])
    xs = points[order, 0]
    for seed in range(count):
        if label[seed] >= 0:
            continue
        label[seed] = seed
        frontier = [seed]
        while frontier:
            found = []
            for m in frontier:
                low, high = np.searchsorted(xs, points[m, 0] - reach), np.searchsorted(xs, points[m, 0] + reach, side="right")
                near = order[low:high]
                near = near[(manhattan(points[near], points[m]) <= reach) & (label[near] < 0)]
                label[near] = seed
                found += list(near)
            frontier = found
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="name x y, one flop a line, in um")
    parser.add_argument("moves", help="name dx dy for each flop to move, in um")
    parser.add_argument("--reach", type=float, default=36.0)
    args = parser.parse_args()

    with open(args.flops) as handle:
        rows = [line.split() for line in handle if line.strip()]
    names = [row[0] for row in rows]
    points = np.array([[float(row[1]), float(row[2])] for row in rows])

    # Each group apart from the largest moves as one piece toward its nearest flop of the largest, until
    # the gap is the reach. The largest grows by each group moved, nearest groups first.
    label = groups(points, args.reach)
    sizes = np.bincount(label)
    main_group = sizes.argmax()
    joined = label == main_group
    pending = [g for g in np.flatnonzero(sizes) if g != main_group]
    moves = {}
    while pending:
        gaps = []
        for g in pending:
            members = np.flatnonzero(label == g)
            distances = manhattan(points[members, None, :], points[None, joined, :])
            inner, outer = np.unravel_index(np.argmin(distances), distances.shape)
            gaps.append((distances[inner, outer], g, members, members[inner], np.flatnonzero(joined)[outer]))
        gap, g, members, near, far = min(gaps, key=lambda item: item[0])
        pending.remove(g)
        if gap > args.reach:
            step = (points[far] - points[near]) * (1.0 - args.reach * 0.9 / gap)
            points[members] += step
            for m in members:
                moves[names[m]] = moves.get(names[m], np.zeros(2)) + step
        joined[members] = True

    with open(args.moves, "w") as out:
        for name, step in sorted(moves.items()):
            out.write(f"{name} {step[0]:.3f} {step[1]:.3f}\n")
    print(f"scan_reach: {len(moves)} flops moved in {len(sizes.nonzero()[0]) - 1} groups, largest move "
          f"{max((float(np.abs(s).sum()) for s in moves.values()), default=0.0):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

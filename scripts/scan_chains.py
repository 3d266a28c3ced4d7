#!/usr/bin/env python3
"""Order scan flops into balanced chains by placement."""

import argparse
import sys

import numpy as np


def read_table(path):
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    return rows


def bisect(indices, points, parts):
    """Split indices into parts groups of equal count (within one), cutting the longer side each time."""
    if parts == 1:
        return [indices]
    low_parts = parts // 2
    coords = points[indices]
    extent = coords.max(axis=0) - coords.min(axis=0)
    axis = 0 if extent[0] >= extent[1] else 1
    ordered = indices[np.lexsort((coords[:, 1 - axis], coords[:, axis]))]
    split = round(len(indices) * low_parts / parts)
    return bisect(ordered[:split], points, low_parts) + bisect(ordered[split:], points, parts - low_parts)


def manhattan(a, b):
    return np.abs(a[..., 0] - b[..., 0]) + np.abs(a[..., 1] - b[..., 1])


def serpentine(points, band):
    rows = np.floor((points[:, 1] - points[:, 1].min()) / band).astype(int)
    keys = np.where(rows % 2 == 0, points[:, 0], -points[:, 0])
    return np.lexsort((keys, rows))


def improve(path, points, fixed_end=False, window=None, power=3, passes=50):
    """2-opt and single-node moves on an open path whose first node stays.

    The cost of a hop is its length to the third power, so that one long hop
    costs more than many short ones.
    """
    path = np.array(path)
    count = len(path)
    last = count - 2 if fixed_end else count - 1
    window = window or count
    for _ in range(passes):
        changed = 0
        for i in range(last - 1):
            stop = min(last, i + window)
            a, b = points[path[i]], points[path[i + 1]]
            ends = points[path[i + 2:stop + 1]]
            after = points[path[i + 3:stop + 2]]
            if len(after) < len(ends):
                after = np.vstack([after, np.full((1, 2), np.nan)])
            old = manhattan(a, b) ** power + np.nan_to_num(manhattan(ends, after) ** power)
            new = manhattan(a, ends) ** power + np.nan_to_num(manhattan(b[None, :], after) ** power)
            gain = old - new
            best = int(np.argmax(gain))
            if gain[best] > 1e-9:
                j = i + 2 + best
                path[i + 1:j + 1] = path[i + 1:j + 1][::-1].copy()
                changed += 1
        for i in range(1, last):
            node = points[path[i]]
            saved = (manhattan(points[path[i - 1]], node) ** power + manhattan(node, points[path[i + 1]]) ** power
                     - manhattan(points[path[i - 1]], points[path[i + 1]]) ** power)
            candidates = np.arange(max(0, i - window), min(count - 1, i + window))
            candidates = candidates[(candidates != i) & (candidates != i - 1)]
            if len(candidates) == 0:
                continue
            a, b = points[path[candidates]], points[path[candidates + 1]]
            added = manhattan(a, node) ** power + manhattan(node, b) ** power - manhattan(a, b) ** power
            best = int(np.argmin(added))
            if added[best] < saved - 1e-9:
                j = candidates[best]
                moved = path[i]
                path = np.delete(path, i)
                path = np.insert(path, j + 1 if j < i else j, moved)
                changed += 1
        if not changed:
            break
    return list(path)


def hop_cost(path, points, power):
    return float(np.sum(manhattan(points[path[:-1]], points[path[1:]]) ** power))


def mend(path, points, limit, power=3):
    """Moves over the whole path from every hop longer than limit.

    Each long hop tries a 2-opt with any other hop, and each of its two ends
    tries to move to the best place anywhere in the path.
    """
    path = np.array(path)
    count = len(path)
    for _ in range(4 * count):
        hops = manhattan(points[path[:-1]], points[path[1:]])
        changed = False
        for i in np.argsort(-hops):
            if hops[i] <= limit:
                break
            a, b = points[path[i]], points[path[i + 1]]
            js = np.array([j for j in range(count - 1) if abs(j - i) > 1])
            if len(js):
                c, d = points[path[js]], points[path[js + 1]]
                # Reversing the stretch between the two hops joins a to c and b to d.
                old = manhattan(a, b) ** power + manhattan(c, d) ** power
                new = manhattan(a, c) ** power + manhattan(b[None, :], d) ** power
                best = int(np.argmax(old - new))
                if old[best] - new[best] > 1e-9:
                    low, high = sorted((i, int(js[best])))
                    path[low + 1:high + 1] = path[low + 1:high + 1][::-1].copy()
                    changed = True
                    break
            for k in (i, i + 1):
                rest = np.delete(path, k)
                node = points[path[k]]
                before = hop_cost(path, points, power) - hop_cost(rest, points, power)
                a, b = points[rest[:-1]], points[rest[1:]]
                added = manhattan(a, node) ** power + manhattan(node, b) ** power - manhattan(a, b) ** power
                ends = [manhattan(node, points[rest[0]]) ** power, manhattan(points[rest[-1]], node) ** power]
                options = np.concatenate([[ends[0]], added, [ends[1]]])
                best = int(np.argmin(options))
                if options[best] < before - 1e-9:
                    path = np.insert(rest, best, path[k])
                    changed = True
                    break
            if changed:
                break
        if not changed:
            break
    return list(path)


def domain_path(members, points, size, leaves=None, limit=20.0):
    """One path through a clock's flops: small clusters in tour order, each ordered inside.

    With leaves, each cluster is the flops of one leaf net of the clock tree, and flops move between
    clusters only to mend a hop over the limit.
    """
    members = np.array(members)
    if leaves is None:
        groups = bisect(members, points, max(1, round(len(members) / size)))
    else:
        names = sorted({leaves[m] for m in members})
        groups = [np.array([m for m in members if leaves[m] == name]) for name in names]
    centres = np.array([points[group].mean(axis=0) for group in groups])
    tour = improve([int(k) for k in serpentine(centres, 4.0 * size ** 0.5)], centres, power=1)
    path = []
    for step, k in enumerate(tour):
        group = groups[k]
        entry = points[path[-1]] if path else centres[k]
        exit_point = centres[tour[step + 1]] if step + 1 < len(tour) else centres[k]
        extended = np.vstack([points[group], entry[None, :], exit_point[None, :]])
        local = len(group)
        first = int(np.argmin(manhattan(points[group], entry)))
        inner = [first] + [m for m in range(local) if m != first]
        order = improve([local] + inner + [local + 1], extended, fixed_end=True)
        path += [int(group[m]) for m in order[1:-1]]
    if leaves is None:
        path = improve(path, points, window=200)
    return mend(path, points, limit)


def plan(args):
    flops = read_table(args.flops)
    ports = read_table(args.ports)
    names = [row[0] for row in flops]
    points = np.array([[float(row[1]), float(row[2])] for row in flops])
    clocks = [row[3] for row in flops]
    first_stage = [row[4] == "1" for row in flops]
    leaves = [row[5] for row in flops] if args.by_leaf else None
    scan_in = {row[1]: np.array([float(row[2]), float(row[3])]) for row in ports if row[0] == "in"}
    chains = args.chains
    if len(scan_in) != chains:
        sys.exit(f"scan_chains: {len(scan_in)} scan inputs for {chains} chains")

    # One path through each clock's flops; the smaller ones are set into the largest where the two joins are shortest.
    paths = []
    for clock in sorted(set(clocks)):
        members = [m for m in range(len(names)) if clocks[m] == clock]
        paths.append(domain_path(members, points, args.cluster, leaves, args.max_hop if args.by_leaf else 20.0))
    paths.sort(key=len, reverse=True)
    path = paths[0]
    for other in paths[1:]:
        best = None
        for piece in (other, other[::-1]):
            head, tail = points[piece[0]], points[piece[-1]]
            before = np.vstack([np.full((1, 2), np.nan), points[path]])
            after = np.vstack([points[path], np.full((1, 2), np.nan)])
            joins = np.fmax(np.nan_to_num(manhattan(before, head), nan=0.0),
                            np.nan_to_num(manhattan(tail[None, :], after), nan=0.0))
            # A lockup latch goes in at each join, and a synchronizer's first stage must feed nothing but
            # its second. A chain may be reversed later, so no first stage stands on either side of a join.
            staged = np.array([first_stage[m] for m in path])
            joins[1:][staged] = np.inf
            joins[:-1][staged] = np.inf
            if first_stage[piece[0]]:
                joins[1:] = np.inf
            if first_stage[piece[-1]]:
                joins[:-1] = np.inf
            k = int(np.argmin(joins))
            if best is None or joins[k] < best[0]:
                best = (joins[k], k, piece)
        _, k, piece = best
        path = path[:k] + list(piece) + path[k:]

    # Equal cuts, each chain taking the port nearest to its flops along the edge
    bounds = [round(k * len(path) / chains) for k in range(chains + 1)]
    segments = [path[bounds[k]:bounds[k + 1]] for k in range(chains)]
    inputs = np.array([scan_in[name] for name in scan_in])
    edge_axis = 0 if np.ptp(inputs[:, 0]) > np.ptp(inputs[:, 1]) else 1
    port_order = sorted(scan_in, key=lambda name: scan_in[name][edge_axis])
    segment_order = sorted(range(chains), key=lambda k: points[segments[k]].mean(axis=0)[edge_axis])

    with open(args.plan, "w") as out:
        for port_in, k in zip(port_order, segment_order):
            order = segments[k]
            start = scan_in[port_in]
            if manhattan(points[order[-1]], start) < manhattan(points[order[0]], start):
                order = order[::-1]
            # The scan ports are timed on their own clock, so a chain that crosses starts on that side.
            if clocks[order[0]] != args.port_clock and clocks[order[-1]] == args.port_clock:
                order = order[::-1]
            # A chain must not end on a synchronizer's first stage.
            tail = len(order) - 1
            while tail > 0 and first_stage[order[tail]]:
                tail -= 1
            if tail < len(order) - 1:
                order = order[:tail] + order[tail:][::-1]
            out.write(f"chain {port_in} {port_in.replace('scan_in', 'scan_out')}\n")
            for m in order:
                out.write(f"{names[m]} {clocks[m]}\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops")
    parser.add_argument("ports")
    parser.add_argument("plan")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cluster", type=int, default=48)
    parser.add_argument("--port-clock", default="clk")
    parser.add_argument("--by-leaf", action="store_true", help="keep the flops of each leaf net together (sixth column)")
    parser.add_argument("--max-hop", type=float, default=40.0)
    return plan(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())

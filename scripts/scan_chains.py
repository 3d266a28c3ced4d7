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


def removal_gain(path, k, points, power):
    """Cost saved by taking node k out of the path and joining its neighbours.

    Taken from the node's own hops only. The difference of two whole-path sums carries rounding noise of
    about 1e-9 that differs between numpy versions, and the mend took such noise for a gain and churned.
    """
    node = points[path[k]]
    ends = [points[path[j]] for j in (k - 1, k + 1) if 0 <= j < len(path)]
    saved = sum(manhattan(node, end) ** power for end in ends)
    if len(ends) == 2:
        saved -= manhattan(ends[0], ends[1]) ** power
    return saved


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
            js = np.flatnonzero(np.abs(np.arange(count - 1) - i) > 1)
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
                before = removal_gain(path, k, points, power)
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
    # The tour comes back to its start, so that the chains' cuts can go anywhere along it
    tour = [int(k) for k in serpentine(centres, 4.0 * size ** 0.5)]
    tour = improve(tour + tour[:1], centres, fixed_end=True, power=1)[:-1]
    path = []
    for step, k in enumerate(tour):
        group = groups[k]
        entry = points[path[-1]] if path else centres[k]
        exit_point = centres[tour[(step + 1) % len(tour)]]
        extended = np.vstack([points[group], entry[None, :], exit_point[None, :]])
        local = len(group)
        first = int(np.argmin(manhattan(points[group], entry)))
        inner = [first] + [m for m in range(local) if m != first]
        order = improve([local] + inner + [local + 1], extended, fixed_end=True)
        path += [int(group[m]) for m in order[1:-1]]
    if leaves is None:
        path = improve(path, points, window=200)
    return mend(path, points, limit)


def near_lists(coords, limit):
    """For each point, the others within limit."""
    lists = []
    for start in range(0, len(coords), 512):
        close = manhattan(coords[start:start + 512, None, :], coords[None, :, :]) <= limit
        close[np.arange(len(close)), np.arange(start, start + len(close))] = False
        lists += [np.flatnonzero(row) for row in close]
    return lists


def components(near):
    label = np.full(len(near), -1)
    for seed in range(len(near)):
        if label[seed] >= 0:
            continue
        label[seed] = seed
        frontier = np.array([seed])
        while len(frontier):
            reached = np.unique(np.concatenate([near[m] for m in frontier]))
            frontier = reached[label[reached] < 0]
            label[frontier] = seed
    return label


def leaf_blocks(alive, near):
    """Biconnected components of the graph on the alive flops that meet the rest at one cut vertex only.

    Each is returned with that vertex. Tarjan's depth-first search, kept iterative for large domains.
    """
    count = len(near)
    order = np.full(count, -1)
    low = np.zeros(count, dtype=int)
    blocks = []
    clock = 0
    for root in np.flatnonzero(alive):
        if order[root] >= 0:
            continue
        order[root] = low[root] = clock
        clock += 1
        stack = [(int(root), -1, iter(near[root]))]
        edges = []
        while stack:
            v, up, neighbours = stack[-1]
            deeper = False
            for w in neighbours:
                w = int(w)
                if not alive[w]:
                    continue
                if order[w] < 0:
                    order[w] = low[w] = clock
                    clock += 1
                    edges.append((v, w))
                    stack.append((w, v, iter(near[w])))
                    deeper = True
                    break
                if w != up and order[w] < order[v]:
                    low[v] = min(low[v], order[w])
                    edges.append((v, w))
            if deeper:
                continue
            stack.pop()
            if up >= 0:
                low[up] = min(low[up], low[v])
                if low[v] >= order[up]:
                    block = set()
                    while True:
                        edge = edges.pop()
                        block.update(edge)
                        if edge == (up, v):
                            break
                    blocks.append(block)
    seen = {}
    for block in blocks:
        for m in block:
            seen[m] = seen.get(m, 0) + 1
    leaves = []
    for block in blocks:
        cut_points = [m for m in block if seen[m] > 1]
        if len(cut_points) == 1:
            leaves.append((block, cut_points[0]))
    return leaves


def pendants(members, points, limit, max_dead_end=16):
    """Flops that can only lie at a chain end, as sequences each hung from one flop of the body.

    A flop with fewer than two others within limit is peeled off and hung from its nearest, and so on
    inwards until each flop left has two. A flop carries one sequence at most, because it must still
    lead on into the chain, and the flop whose next choice is farther chooses first. A group out of
    reach of the rest is hung last, over a hop that the placement forces, from the nearest free flop.
    """
    members = np.array(members)
    coords = points[members]
    near = near_lists(coords, limit)
    label = components(near)
    main = np.bincount(label).argmax()
    alive = label == main
    degree = np.array([np.sum(alive[row]) for row in near])
    taken = np.zeros(len(members), dtype=bool)
    stuck = np.zeros(len(members), dtype=bool)
    parent = {}

    def choose(loose):
        free = np.flatnonzero(alive & ~taken)
        distances = manhattan(coords[loose, None, :], coords[None, free, :])
        ranked = np.sort(np.hstack([distances, np.full((len(loose), 2), np.inf)]), axis=1)
        regret = np.nan_to_num(ranked[:, 1] - ranked[:, 0], nan=0.0, posinf=np.inf)
        for k in np.argsort(-regret, kind="stable"):
            options = [j for j in np.argsort(distances[k], kind="stable") if not taken[free[j]]]
            if options:
                parent[int(loose[k])] = int(free[options[0]])
                taken[free[options[0]]] = True
            else:
                stuck[loose[k]] = alive[loose[k]] = True

    def peel():
        while True:
            loose = np.flatnonzero(alive & (degree < 2) & ~stuck)
            if len(loose) == 0:
                break
            alive[loose] = False
            for m in loose:
                degree[near[m]] -= 1
            choose(loose)

    # A small group whose only way out is one flop of the body is a dead end too: a path that enters it
    # through that flop can't leave it within reach. Release-2's reach step left such a group, two
    # compare_data flops of u_gb6 and u_gb7 whose one neighbour in reach was u_gb5's. Such a group is hung
    # from that flop as an open path, and the peeling goes on from what remains.
    peel()
    while True:
        hung_any = False
        for block, cut_point in leaf_blocks(alive, near):
            group = np.array(sorted(block - {cut_point}))
            if len(group) > max_dead_end or taken[cut_point] or taken[group].any():
                continue
            gate = int(np.argmin(manhattan(coords[group], coords[cut_point])))
            inner = [gate] + [m for m in serpentine(coords[group], 8.0) if m != gate]
            sequence = [int(group[m]) for m in improve(inner, coords[group])]
            for previous, m in zip([cut_point] + sequence[:-1], sequence):
                parent[m] = int(previous)
                taken[previous] = True
            alive[sequence] = False
            for m in sequence:
                degree[near[m]] -= 1
            # A cut vertex left with two flops in reach, one of which has only two itself, sits in a
            # corridor that the chain must walk to its end: it goes with the group, and the corridor's
            # flop is peeled next.
            inward = [int(w) for w in near[cut_point] if alive[w] and degree[w] == 2 and not taken[w]]
            if degree[cut_point] == 2 and inward:
                parent[int(cut_point)] = inward[0]
                taken[inward[0]] = True
                alive[cut_point] = False
                degree[near[cut_point]] -= 1
            hung_any = True
        if not hung_any:
            break
        peel()

    # Groups out of reach, each an open path from the flop nearest the body
    hung = {}
    for seed in np.unique(label[label != main]):
        group = np.flatnonzero(label == seed)
        free = np.flatnonzero(alive & ~taken)
        if len(free) == 0:
            break
        distances = manhattan(coords[group, None, :], coords[None, free, :])
        gate, anchor = np.unravel_index(np.argmin(distances), distances.shape)
        inner = [int(gate)] + [m for m in serpentine(coords[group], 8.0) if m != gate]
        order = improve(inner, coords[group])
        hung[int(members[free[anchor]])] = [int(members[group[m]]) for m in order]
        taken[free[anchor]] = True

    child = {anchor: loose for loose, anchor in parent.items()}
    for anchor in np.flatnonzero(alive):
        if anchor in child:
            sequence = [child[anchor]]
            while sequence[-1] in child:
                sequence.append(child[sequence[-1]])
            hung[int(members[anchor])] = [int(members[m]) for m in sequence]
    return [int(m) for m in members[alive]], hung


def hang(path, hung, points):
    """Each sequence beside its anchor, on the side of the anchor's longer hop."""
    path = list(path)
    for anchor, sequence in hung.items():
        i = path.index(anchor)
        before = manhattan(points[path[i - 1]], points[anchor]) if i > 0 else np.inf
        after = manhattan(points[anchor], points[path[i + 1]]) if i + 1 < len(path) else np.inf
        if after >= before:
            path[i + 1:i + 1] = sequence
        else:
            path[i:i] = sequence[::-1]
    return path


def inward_ends(path, first_stage):
    """The path with a synchronizer first stage at either end turned inward: the stretch from the last flop
    that is no first stage to the end is reversed, so that flop ends the path, and likewise at the start."""
    path = list(path)
    for _ in range(2):
        tail = len(path) - 1
        while tail > 0 and first_stage[path[tail]]:
            tail -= 1
        path = path[:tail] + path[tail:][::-1]
        path = path[::-1]
    return path


def join_domains(paths, points, first_stage):
    """The smaller clocks' paths set into the largest, each where its two joins are shortest. A path that
    ends on a synchronizer first stage could only go at the end of the whole path, so its ends are turned
    inward first."""
    paths = sorted(paths, key=len, reverse=True)
    path = paths[0]
    for other in paths[1:]:
        other = inward_ends(other, first_stage)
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
    return path


def windows(fixed, count, chains):
    """Least and most flops ahead of each cut, given the cuts already fixed, for each shortest length."""
    steps = np.arange(chains + 1)
    result = []
    for low in (count // chains - 1, count // chains):
        high = low + 2
        lower = np.maximum(steps * low, count - (chains - steps) * high)
        upper = np.minimum(steps * high, count - (chains - steps) * low)
        for k, ahead in fixed.items():
            step = steps - k
            lower = np.maximum(lower, ahead + np.where(step > 0, step * low, step * high))
            upper = np.minimum(upper, ahead + np.where(step > 0, step * high, step * low))
        if np.all(lower <= upper):
            result.append((lower, upper))
    return result


def open_cuts(fixed, count, chains):
    """For each count of flops ahead, the cut not yet fixed that could fall there, or -1."""
    targets = np.full(count + 1, -1)
    for lower, upper in windows(fixed, count, chains):
        for k in range(1, chains):
            if k not in fixed:
                targets[lower[k]:upper[k] + 1] = k
    return targets


def best_reversal(path, points, clocks, leaves, t, targets, cuts, guarded, limit, power):
    """The cheapest reversals that take hop t (path[t] to path[t + 1]) to a cut, as (cost, first, last, ahead)
    by the flops ahead of the cut.

    The stretch either holds the hop, which moves with it, or ends at the hop, so that the hop is broken
    and the new one at the stretch's other end becomes the cut. A hop that stays inside a chain must be
    within limit and between flops of one clock. Cuts already placed stay where they are, and a hop
    beside a spur is never broken.
    """
    count = len(path)
    xy = points[path]
    clock = clocks[path]
    leaf = leaves[path]
    old = manhattan(xy[:-1], xy[1:]) ** power - (limit / 4) ** power * (leaf[:-1] == leaf[1:])
    placed = np.concatenate([[0], np.cumsum(cuts)])

    def clear(first, last):
        return placed[last + 1] - placed[first] == 0

    def new(a, b):
        return (manhattan(xy[a], xy[b]) ** power - (limit / 4) ** power * (leaf[a] == leaf[b]),
                (manhattan(xy[a], xy[b]) <= limit) & (clock[a] == clock[b]))

    candidates = []
    # Stretch ends at the hop: path[t] goes to the cut at a - 1
    a = np.arange(0, t)
    cost, ok = new(a, np.full_like(a, t + 1))
    inside = a > 0
    ok &= clear(np.maximum(a - 1, 0), np.full_like(a, t))
    ok[inside] &= ~guarded[a[inside] - 1] & (targets[a[inside]] >= 0)
    cost = cost - np.where(inside, old[np.maximum(a - 1, 0)], 0.0)
    for j in np.flatnonzero(ok):
        candidates.append((float(cost[j]), int(a[j]), t, int(a[j])))
    # Stretch starts after the hop: path[t + 1] goes to the cut at b
    b = np.arange(t + 2, count)
    cost, ok = new(np.full_like(b, t), b)
    inside = b < count - 1
    ok &= clear(np.full_like(b, t), np.minimum(b, count - 2))
    ok[inside] &= ~guarded[b[inside]] & (targets[b[inside] + 1] >= 0)
    cost = cost - np.where(inside, old[np.minimum(b, count - 2)], 0.0)
    for j in np.flatnonzero(ok):
        candidates.append((float(cost[j]), t + 1, int(b[j]), int(b[j]) + 1))
    # Stretch holds the hop, which lands at ahead = a + b - t
    for ahead in np.flatnonzero(targets >= 0):
        a = np.arange(max(1, ahead + t - count + 2), min(t, ahead - 1) + 1)
        b = ahead + t - a
        if len(a) == 0:
            continue
        left, left_ok = new(a - 1, b)
        right, right_ok = new(a, b + 1)
        ok = left_ok & right_ok & ~guarded[a - 1] & ~guarded[b] & clear(a - 1, b)
        cost = left + right - old[a - 1] - old[b]
        for j in np.flatnonzero(ok):
            candidates.append((float(cost[j]), int(a[j]), int(b[j]), int(ahead)))
    best = {}
    for candidate in sorted(candidates, reverse=True):
        best[candidate[3]] = candidate
    return best


def place_cuts(path, points, clocks, leaves, ends, forced, chains, limit, first=(), power=3):
    """Cut an open path into chains whose lengths differ by two at most, moving stretches of the path so
    that every hop over limit falls between two chains. Returns the chains, the hops over limit left
    in them (count and total) and the hops that found no place."""
    count = len(path)
    fixed = {}
    skipped = set(forced)
    while True:
        hops = manhattan(points[path[:-1]], points[path[1:]])
        cuts = np.zeros(count - 1, dtype=bool)
        cuts[[ahead - 1 for ahead in fixed.values()]] = True
        pairs = [frozenset((path[t], path[t + 1])) for t in range(count - 1)]
        long_hops = [int(t) for t in np.argsort(-hops, kind="stable")
                     if hops[t] > limit and not cuts[t] and pairs[t] not in skipped]
        if not long_hops:
            break
        targets = open_cuts(fixed, count, chains)
        ready = [t for t in long_hops if targets[t + 1] >= 0]
        if ready:
            fixed[int(targets[ready[0] + 1])] = ready[0] + 1
            continue

        # The hop with the fewest places goes first, after any that found none on an earlier try. Each
        # cut placed narrows the others' windows, so it goes where it leaves them the most room, and
        # the cheapest reversal only breaks a tie.
        spur = np.array([m in ends for m in path])
        guarded = spur[:-1] | spur[1:]
        moves = {t: best_reversal(path, points, clocks, leaves, t, targets, cuts, guarded, limit, power)
                 for t in long_hops}
        skipped.update(pairs[t] for t, found in moves.items() if not found)
        moves = {t: found for t, found in moves.items() if found}
        if not moves:
            break
        found = moves[min(moves, key=lambda t: (pairs[t] not in first, len(moves[t])))]
        room = {ahead: np.sum(open_cuts({**fixed, int(targets[ahead]): ahead}, count, chains) >= 0)
                if 0 < ahead < count else count for ahead in found}
        _, start, stop, ahead = min(found.values(), key=lambda move: (-room[move[3]], move[0]))
        path[start:stop + 1] = path[start:stop + 1][::-1].copy()
        if 0 < ahead < count:
            fixed[int(targets[ahead])] = ahead

    known = [(0, 0)] + sorted(fixed.items()) + [(chains, count)]
    bounds = []
    for (k0, ahead0), (k1, ahead1) in zip(known, known[1:]):
        bounds += [ahead0 + round((k - k0) * (ahead1 - ahead0) / (k1 - k0)) for k in range(k0, k1)]
    bounds.append(count)
    segments = [path[bounds[k]:bounds[k + 1]] for k in range(chains)]
    left = np.concatenate([manhattan(points[segment[:-1]], points[segment[1:]]) for segment in segments])
    score = (int(np.sum(left > limit)), float(np.sum(left[left > limit])))
    return [list(segment) for segment in segments], score, skipped - set(forced)


def cut(path, points, clocks, leaves, ends, forced, chains, limit, tries=3):
    """Close the path into a loop and open it at each hop over limit in turn, keeping the chains with
    the fewest and shortest hops over limit. The opening is a cut that needs no move, so a long hop
    near either end of the path is no harder to place than one in the middle. A hop that finds no
    place goes first on the next try."""
    path = np.array(path)
    forced = {frozenset(pair) for pair in forced}
    hops = manhattan(points[path], points[np.roll(path, -1)])
    openings = [int(t) for t in np.argsort(-hops, kind="stable")
                if hops[t] > limit and frozenset((path[t], path[(t + 1) % len(path)])) not in forced]
    best = None
    for t in openings[:chains] or [len(path) - 1]:
        first = []
        for _ in range(tries):
            segments, score, missed = place_cuts(np.roll(path, -(t + 1)), points, clocks, leaves, ends, forced,
                                                 chains, limit, first)
            if best is None or score < best[1]:
                best = (segments, score)
            if not missed or missed <= set(first):
                break
            first += [pair for pair in missed if pair not in first]
    return best[0]


# REPAIR
# Chains can still hold a hop over the limit where several flops that can only lie at a chain's end, or a
# narrow group of flops, meet in one corner: release-9's collar flops of GB4 to GB7 left three such hops,
# since the cuts, about 986 flops apart along the path, could take only one of them. A repair takes the
# sparse part of the placement around such a hop and orders its flops again, along every pass that the
# chains make through it. Each pass keeps the flops it enters from and leaves to, so the rest of each chain
# stays as it is; a pass at a chain's end may end anywhere. Stretches of flops then move between chains
# where they pass close, until the chains' lengths differ by two flops at most.

def region_passes(chains, inside):
    """Each maximal run of region flops in a chain, as (chain, first position, last position)."""
    runs = []
    for k, chain in enumerate(chains):
        i = 0
        while i < len(chain):
            if not inside[chain[i]]:
                i += 1
                continue
            j = i
            while j + 1 < len(chain) and inside[chain[j + 1]]:
                j += 1
            runs.append((k, i, j))
            i = j + 1
    return runs


def route_passes(nodes, passes, points, limit, first_stage, budget=100000):
    """Orders of the region's flops along its passes, with every hop within limit.

    passes holds (entry, exit, size) for each pass: the flops outside the region that it comes from and goes
    to (None at a chain's end) and its length now. A pass may take another length, which the chains' lengths
    settle later. A depth-first search, which takes the free flop with the fewest free neighbours first
    (Warnsdorff's rule) and ends a pass once it has its length and can. Returns a list of orders, or None.
    """
    count = len(nodes)
    xy = points[nodes]
    near = [np.flatnonzero(row) for row in (manhattan(xy[:, None, :], xy[None, :, :]) <= limit)]
    near = [row[row != m] for m, row in enumerate(near)]

    def reach(outside):
        return None if outside is None else set(np.flatnonzero(manhattan(xy, points[outside]) <= limit).tolist())

    entries = [reach(entry) for entry, _, _ in passes]
    exits = [reach(exit_flop) for _, exit_flop, _ in passes]
    # Passes that must end beside a flop go first, and those at a chain's end take what is left.
    order = sorted(range(len(passes)), key=lambda p: (exits[p] is None, entries[p] is None, -passes[p][2]))
    used = np.zeros(count, dtype=bool)
    free_degree = np.array([len(row) for row in near])
    routes = [None] * len(passes)
    steps = [0]

    def take(m):
        used[m] = True
        free_degree[near[m]] -= 1

    def give(m):
        used[m] = False
        free_degree[near[m]] += 1

    def hopeless(current, rest):
        # A free flop with no free neighbour must come next or start a pass, and one with a single free
        # neighbour must be next, start a pass or end one.
        free = np.flatnonzero(~used)
        if len(free) == 0:
            return False
        degree = free_degree[free]
        nexts = set(near[current].tolist()) if current is not None else set()
        lonely = sum(1 for m in free[degree == 0] if m not in nexts)
        return lonely > len(rest) or int(np.sum(degree == 1)) > 2 * len(rest) + 2

    def stranded(rest):
        # Each group of free flops must touch the entry of a pass still to come, or hold a pass's start.
        free = set(np.flatnonzero(~used).tolist())
        starts = set()
        for p in rest:
            starts |= set(range(count)) if entries[p] is None else entries[p]
        while free:
            seed = free.pop()
            group, frontier = {seed}, [seed]
            while frontier:
                found = [int(w) for m in frontier for w in near[m] if int(w) in free]
                free.difference_update(found)
                group.update(found)
                frontier = found
            if not group & starts:
                return True
        return False

    def extend(slot, path):
        steps[0] += 1
        if steps[0] > budget:
            raise TimeoutError
        p = order[slot]
        entry, exit_flop, size = passes[p]
        remaining = int(np.sum(~used))
        last_slot = slot == len(order) - 1
        if path:
            end = path[-1]
            can_end = end in exits[p] if exits[p] is not None else not first_stage[nodes[end]]
        else:
            # An empty pass joins its entry to its exit, or leaves the chain to end or start beside it.
            can_end = (entry is None or exit_flop is None or
                       float(manhattan(points[entry], points[exit_flop])) <= limit) and \
                (exit_flop is not None or entry is None or not first_stage[entry])
        can_end = can_end and (not last_slot or remaining == 0)

        def finish():
            routes[p] = list(path)
            if last_slot or (not stranded(order[slot + 1:]) and extend(slot + 1, [])):
                return True
            routes[p] = None
            return False

        if can_end and len(path) >= size and finish():
            return True
        if remaining > 0:
            if path:
                options = [int(m) for m in near[path[-1]] if not used[m]]
            elif entries[p] is not None:
                options = [m for m in entries[p] if not used[m]]
            else:
                options = [int(m) for m in np.flatnonzero(~used)]
            last = xy[path[-1]] if path else (points[entry] if entry is not None else None)
            if exit_flop is not None and len(path) + 1 >= size:
                goal = points[exit_flop]
                options.sort(key=lambda m: (float(manhattan(xy[m], goal)) > limit, free_degree[m]))
            else:
                options.sort(key=lambda m: (free_degree[m], 0.0 if last is None else float(manhattan(xy[m], last))))
            for m in options:
                take(m)
                path.append(m)
                if not hopeless(m, order[slot + 1:]) and extend(slot, path):
                    return True
                path.pop()
                give(m)
        if can_end and len(path) < size and finish():
            return True
        return False

    try:
        found = extend(0, [])
    except TimeoutError:
        return None
    if not found or not used.all():
        return None
    return [[int(nodes[m]) for m in route] for route in routes]


def balance(chains, points, clocks, fixed, limit, spread=2):
    """Stretches of flops move from the longest chain to the shortest, where the longer one can close over
    the gap and the shorter one passes within limit of both ends of the stretch, until the lengths differ
    by spread at most. Returns False if no such move is left."""
    while True:
        sizes = [len(chain) for chain in chains]
        if max(sizes) - min(sizes) <= spread:
            return True
        long_k, short_k = int(np.argmax(sizes)), int(np.argmin(sizes))
        source, target = chains[long_k], chains[short_k]
        sx, tx = points[source], points[target]
        # A stretch holds no flop beside a change of clock, so it is of one clock, and goes between two flops
        # of that clock.
        fixed_source = fixed[source]
        target_ok = ~fixed[target]
        target_clocks = clocks[target]
        best = None
        for count in range(max(1, (sizes[long_k] - sizes[short_k]) // 2), 0, -1):
            # A stretch source[i:i + count], taken out where source[i - 1] and source[i + count] join
            i = np.arange(1, len(source) - count)
            joins = manhattan(sx[i - 1], sx[i + count]) <= limit
            blocked = np.convolve(fixed_source.astype(int), np.ones(count, dtype=int), "valid")[i] > 0
            starts = i[joins & ~blocked]
            if len(starts) == 0:
                continue
            # Set in between target[j] and target[j + 1], either way round
            for i in starts:
                head, tail = sx[i], sx[i + count - 1]
                same = (target_clocks[:-1] == clocks[source[i]]) & (target_clocks[1:] == clocks[source[i]])
                ahead = manhattan(tx[:-1], head) + manhattan(tx[1:], tail)
                turned = manhattan(tx[:-1], tail) + manhattan(tx[1:], head)
                for cost, flip in ((ahead, False), (turned, True)):
                    first_hop = manhattan(tx[:-1], tail if flip else head)
                    second_hop = manhattan(tx[1:], head if flip else tail)
                    ok = (first_hop <= limit) & (second_hop <= limit) & target_ok[:-1] & target_ok[1:] & same
                    if ok.any():
                        j = int(np.flatnonzero(ok)[np.argmin(cost[ok])])
                        if best is None or cost[j] < best[0]:
                            best = (float(cost[j]), int(i), j, flip)
            if best is not None:
                break
        if best is None:
            return False
        _, i, j, flip = best
        stretch = source[i:i + count]
        del source[i:i + count]
        target[j + 1:j + 1] = stretch[::-1] if flip else stretch


def sparse_region(seeds, near, degree, clocks, fixed, threshold):
    """The flops reached from seeds through flops of one clock with fewer than threshold others in reach."""
    inside = np.zeros(len(degree), dtype=bool)
    inside[seeds] = True
    frontier = list(seeds)
    while frontier:
        found = []
        for m in frontier:
            for w in near[m]:
                if not inside[w] and degree[w] < threshold and clocks[w] == clocks[seeds[0]] and not fixed[w]:
                    inside[w] = True
                    found.append(int(w))
        frontier = found
    return inside


def repair(chains, points, clocks, first_stage, limit, thresholds=(48, 96, 160, 240)):
    """Order again the flops around each hop over limit. Returns the chains and the hops left over limit.

    The region is the sparse part of the placement that holds the hop: the flops reached from its two ends
    through flops with few others in reach, for a growing bound on that number.
    """
    chains = [list(chain) for chain in chains]
    clocks = np.asarray(clocks)
    first_stage = np.asarray(first_stage)
    near = near_lists(points, limit)
    degree = np.array([len(row) for row in near])
    # A flop that no other reaches keeps its hops, which the placement forces; a pass that comes from or goes
    # to it is free at that side.
    alone = degree == 0
    failed = {frozenset((c[i], c[i + 1])) for c in chains for i in range(len(c) - 1) if alone[c[i]] or alone[c[i + 1]]}
    while True:
        hops = [(float(manhattan(points[c[i]], points[c[i + 1]])), k, i) for k, c in enumerate(chains)
                for i in range(len(c) - 1)]
        long_hops = sorted((h for h in hops if h[0] > limit and
                            frozenset((chains[h[1]][h[2]], chains[h[1]][h[2] + 1])) not in failed), reverse=True)
        if not long_hops:
            break
        _, k, i = long_hops[0]
        a, b = chains[k][i], chains[k][i + 1]
        # Flops beside a change of clock keep their place, since a lockup latch stands there.
        fixed = np.zeros(len(points), dtype=bool)
        for chain in chains:
            for j in range(len(chain) - 1):
                if clocks[chain[j]] != clocks[chain[j + 1]]:
                    fixed[chain[j]] = fixed[chain[j + 1]] = True
        done = False
        for threshold in thresholds:
            if clocks[a] != clocks[b] or fixed[a] or fixed[b]:
                break
            inside = sparse_region([a, b], near, degree, clocks, fixed, threshold)
            runs = region_passes(chains, inside)
            passes = []
            for c, first, last in runs:
                chain = chains[c]
                entry = chain[first - 1] if first > 0 and not alone[chain[first - 1]] else None
                exit_flop = chain[last + 1] if last + 1 < len(chain) and not alone[chain[last + 1]] else None
                passes.append((entry, exit_flop, last - first + 1))
            # The search can find an order from one end of the passes and not from the other.
            routes = route_passes(np.flatnonzero(inside), passes, points, limit, first_stage)
            if routes is None:
                turned = route_passes(np.flatnonzero(inside), [(out, into, size) for into, out, size in passes],
                                      points, limit, first_stage)
                routes = None if turned is None else [route[::-1] for route in turned]
            if routes is None:
                continue
            rebuilt = [list(chain) for chain in chains]
            for c in sorted({run[0] for run in runs}):
                pieces = []
                position = 0
                for (run_chain, first, last), route in zip(runs, routes):
                    if run_chain != c:
                        continue
                    pieces += chains[c][position:first] + route
                    position = last + 1
                pieces += chains[c][position:]
                rebuilt[c] = pieces
            if not balance(rebuilt, points, clocks, fixed, limit):
                continue
            print(f"scan_chains: hop of {float(manhattan(points[a], points[b])):.1f} um "
                  f"ordered again in a region of {int(inside.sum())} flops and {len(runs)} passes")
            chains = rebuilt
            done = True
            break
        if not done:
            failed.add(frozenset((a, b)))
    left = [(k, i) for k, c in enumerate(chains) for i in range(len(c) - 1)
            if manhattan(points[c[i]], points[c[i + 1]]) > limit]
    return chains, left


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

    # One path through each clock's flops, with the flops that can only be chain ends hung on last
    paths = []
    ends = set()
    forced = set()
    for clock in sorted(set(clocks)):
        members = [m for m in range(len(names)) if clocks[m] == clock]
        body, hung = pendants(members, points, args.max_hop)
        path = domain_path(body, points, args.cluster, leaves, args.max_hop if args.by_leaf else 20.0)
        paths.append(hang(path, hung, points))
        for anchor, sequence in hung.items():
            ends.update(sequence)
            if manhattan(points[anchor], points[sequence[0]]) > args.max_hop:
                forced.add((anchor, sequence[0]))

    # The smaller clocks set into the largest once, then cuts at every hop over the limit
    path = join_domains(paths, points, first_stage)
    clock_ids = np.unique(clocks, return_inverse=True)[1]
    leaf_ids = np.unique(leaves, return_inverse=True)[1] if leaves else np.arange(len(names))
    segments = cut(path, points, clock_ids, leaf_ids, ends, forced, chains, args.max_hop)
    segments, left = repair(segments, points, clock_ids, first_stage, args.max_hop)
    for k, i in left:
        a, b = segments[k][i], segments[k][i + 1]
        print(f"scan_chains: hop of {float(manhattan(points[a], points[b])):.1f} um from {names[a]} to {names[b]} "
              "left over the limit")

    # Each chain takes the port nearest to its flops along the edge
    inputs = np.array([scan_in[name] for name in scan_in])
    edge_axis = 0 if np.ptp(inputs[:, 0]) > np.ptp(inputs[:, 1]) else 1
    port_order = sorted(scan_in, key=lambda name: scan_in[name][edge_axis])
    segment_order = sorted(range(chains), key=lambda k: points[segments[k]].mean(axis=0)[edge_axis])

    with open(args.plan, "w") as out:
        for port_in, k in zip(port_order, segment_order):
            start = scan_in[port_in]
            crosses = len({clocks[m] for m in segments[k]}) > 1
            # The scan ports are timed on their own clock, so a chain that crosses starts on that side, and
            # a chain must not end on a synchronizer's first stage. Either end of a chain can take a spur.
            order = min((segments[k], segments[k][::-1]),
                        key=lambda order: (crosses and clocks[order[0]] != args.port_clock, first_stage[order[-1]],
                                           float(manhattan(points[order[0]], start))))
            tail = len(order) - 1
            while tail > 0 and first_stage[order[tail]]:
                tail -= 1
            if tail < len(order) - 1:
                order = order[:tail] + order[tail:][::-1]
            out.write(f"chain {port_in} {port_in.replace('scan_in', 'scan_out')}\n")
            for m in order:
                out.write(f"{names[m]} {clocks[m]}\n")
    return 0


def repair_plan(args):
    """The chains traced from a database, with the flops around each hop over the limit ordered again."""
    flops = read_table(args.flops)
    names = [row[0] for row in flops]
    index = {name: m for m, name in enumerate(names)}
    points = np.array([[float(row[1]), float(row[2])] for row in flops])
    clocks = [row[3] for row in flops]
    first_stage = [row[4] == "1" for row in flops]
    ports, chains = [], []
    with open(args.repair) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "chain":
                ports.append((fields[2], fields[3]))
                chains.append([])
            elif "lockup" not in fields[4:]:
                if fields[1] not in index:
                    sys.exit(f"scan_chains: {fields[1]} of the traced chains is not in {args.flops}")
                chains[-1].append(index[fields[1]])
    if sorted(m for chain in chains for m in chain) != list(range(len(names))):
        sys.exit(f"scan_chains: the traced chains and {args.flops} hold different flops")
    clock_ids = np.unique(clocks, return_inverse=True)[1]
    repaired, left = repair(chains, points, clock_ids, first_stage, args.max_hop)
    for k, i in left:
        a, b = repaired[k][i], repaired[k][i + 1]
        print(f"scan_chains: hop of {float(manhattan(points[a], points[b])):.1f} um from {names[a]} to {names[b]} "
              "left over the limit")
    with open(args.plan, "w") as out:
        for (port_in, port_out), chain in zip(ports, repaired):
            out.write(f"chain {port_in} {port_out}\n")
            for m in chain:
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
    parser.add_argument("--repair", help="chains traced from a database (scripts/scan_chains.tcl): order again "
                        "only the flops around each hop over the limit")
    args = parser.parse_args()
    return repair_plan(args) if args.repair else plan(args)


if __name__ == "__main__":
    sys.exit(main())

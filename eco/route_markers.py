#!/usr/bin/env python3
"""Reads the detailed router's check of the ECO's wiring (drt::check_drc on the spliced database, eco/route_check.tcl)
and gates it: a marker between one of the ECO's nets and another net or a cell fails the route. The other nets
that such markers name are appended to a list (--regular), which the next scratch route keeps as regular wiring
(eco/def_wires.py hold --regular), so that the router checks every rule against them."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"route_markers: {message}")


MARKER = re.compile(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                    r"on Layer (\S+)\n")


def read_markers(path, expected):
    text = open(path).read()
    markers = []
    for match in MARKER.finditer(text):
        kind, sources, x1, y1, x2, y2, layer = match.groups()
        sources = sources.split()
        if not sources:
            fail(f"{path}: a {kind} marker without sources")
        for source in sources:
            if not re.match(r"^(net|inst|iterm|bterm|obs|blockage|pin):", source):
                fail(f"{path}: source {source} of a {kind} marker is not understood")
        markers.append((kind, sources, tuple(float(v) for v in (x1, y1, x2, y2)), layer))
    # Every line belongs to a marker: an unparsed one stops the check.
    if len(markers) != text.count("violation type:") or MARKER.sub("", text).strip():
        fail(f"{path}: {text.count('violation type:')} markers in the report, {len(markers)} read")
    if expected is not None and len(markers) != expected:
        fail(f"{path}: the router counted {expected} markers, the report has {len(markers)}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="drt::check_drc report of a window around the ECO's nets")
    parser.add_argument("--route", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--count", type=int, help="the marker count that the router gave, which the report must match")
    parser.add_argument("--regular", help="file to which the other nets of failing markers are added")
    args = parser.parse_args()
    route = {line.strip() for line in open(args.route) if line.strip()}
    if not route:
        fail(f"{args.route} lists no net")
    markers = read_markers(args.report, args.count)
    gating, same_net, others = [], [], set()
    for kind, sources, box, layer in markers:
        ours = [source for source in sources if source.startswith("net:") and source[4:] in route]
        if not ours:
            continue
        if len(set(sources)) == 1:
            same_net.append((kind, sources, box, layer))
            continue
        gating.append((kind, sources, box, layer))
        others.update(source[4:] for source in sources if source.startswith("net:") and source not in ours)
    where = "({:.3f} {:.3f}) ({:.3f} {:.3f})"
    for kind, sources, box, layer in gating:
        print(f"route_markers: {kind} on {layer} between {' and '.join(sources)} at {where.format(*box)}")
    for kind, sources, box, layer in same_net:
        print(f"route_markers: {kind} on {layer} within {sources[0][4:]} alone at {where.format(*box)}: "
              f"listed, not gating")
    if args.regular and others:
        try:
            listed = {line.strip() for line in open(args.regular) if line.strip()}
        except FileNotFoundError:
            listed = set()
        with open(args.regular, "w") as out:
            out.write("".join(name + "\n" for name in sorted(listed | others)))
        print(f"route_markers: {len(others - listed)} nets added to {args.regular}: {' '.join(sorted(others - listed))}")
    print(f"route_markers: {len(markers)} markers in the window, {len(gating)} between the ECO's nets and others, "
          f"{len(same_net)} within one of the ECO's nets")
    if gating:
        print(f"FAIL   route        {len(gating)} markers between the ECO's wiring and other nets ({args.report})")
        sys.exit(1)
    print(f"PASS   route        no marker between the ECO's wiring and other nets ({args.report})")


if __name__ == "__main__":
    main()

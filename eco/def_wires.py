#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_wires: {message}")


def sections(text):
    """Splits a DEF into the text before NETS, the NETS entries and the text after END NETS."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail("no NETS section")
    body = match.group(2)
    entries = re.findall(r"^    - .*?;[ \t]*\n", body, re.S | re.M)
    if len(entries) != int(match.group(1)) or sum(map(len, entries)) != len(body):
        fail(f"NETS gives {match.group(1)} nets, {len(entries)} were read")
    return text[:match.start()], entries, text[match.end():]


def entry_name(entry):
    return entry.split(None, 2)[1]


def split_entry(entry):
    """An entry's head (name, connections and properties) and its routing statements."""
    match = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), None
    return entry[:match.start()], entry[match.start():].strip().rstrip(";").strip()


def parse_routing(name, routing):
    """Paths of a regular wiring statement: (status, layer, items, taper), items being
    ('point', x, y, ext or None), ('via', name) and ('rect', dx1, dy1, dx2, dy2)."""
    tokens = re.findall(r"\(|\)|[^\s()]+", routing.replace("\n", " "))
    paths = []
    status = None
    i = 0
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            status = tokens[i + 1]
            if status not in ("ROUTED", "FIXED", "COVER"):
                fail(f"{name}: wiring status {status}")
            i += 2
            paths.append([status, tokens[i], [], False])
            i += 1
            continue
        if token == "NEW":
            paths.append([status, tokens[i + 1], [], False])
            i += 2
            continue
        if token == "TAPER" and not paths[-1][2]:
            paths[-1][3] = True
            i += 1
            continue
        if token in ("TAPER", "TAPERRULE", "MASK", "VIRTUAL", "STYLE"):
            fail(f"{name}: {token} in the wiring is not handled")
        items = paths[-1][2]
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                fail(f"{name}: point {' '.join(values)}")
            if items and items[-1][0] == "via":
                fail(f"{name}: a point after a via in one path")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            items.append(("point", x, y, ext))
            last = (x, y)
            i = close + 1
            continue
        if token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                fail(f"{name}: RECT without four values")
            items.append(("rect",) + tuple(int(v) for v in tokens[i + 2:i + 6]))
            i += 7
            continue
        items.append(("via", token))
        i += 1
    for status, layer, items, taper in paths:
        if not items or items[0][0] != "point":
            fail(f"{name}: a path on {layer} without a first point")
    return paths


def lef_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def via_layers(header, lef):
    """Each via's metal layers, from the technology LEF and the DEF's VIAS section."""
    layers = {}
    via = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
            layers[via] = []
        elif words[:1] == ["END"] and via and words[1:2] == [via]:
            via = None
        elif via and words[:1] == ["LAYER"]:
            layers[via].append(words[1])
    for match in re.finditer(r"^    - (\S+) (.*?);", header, re.M):
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        if found:
            layers[match.group(1)] = list(found[0])
        else:
            layers[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", match.group(2))))
    return layers


def ndr_widths(header, dbu):
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", header, re.S | re.M)
    if block:
        for rule in re.findall(r"^    - (\S+)(.*?);", block.group(1), re.S | re.M):
            rules[rule[0]] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+)\s+WIDTH (\d+)", rule[1])}
    return rules


def shapes(name, paths, width_of):
    """Exact shapes of regular wiring: ('rect', layer, x1, y1, x2, y2) and ('via', name, x, y)."""
    out = []
    for status, layer, items, taper in paths:
        width = width_of(layer, taper)
        points = [item for item in items if item[0] == "point"]
        for item in items:
            if item[0] == "rect":
                x, y = points[-1][1:3]
                out.append(("rect", layer, x + item[1], y + item[2], x + item[3], y + item[4]))
            elif item[0] == "via":
                x, y = points[-1][1:3]
                out.append(("via", item[1], x, y))
        if len(points) == 1:
            continue
        for start, end in zip(points, points[1:]):
            (x1, y1, e1), (x2, y2, e2) = start[1:4], end[1:4]
            if width % 2:
                fail(f"{name}: odd width {width} on {layer}")
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                lo, hi = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                out.append(("rect", layer, lo, y1 - half, hi, y1 + half))
            elif x1 == x2:
                lo, hi = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                out.append(("rect", layer, x1 - half, lo, x1 + half, hi))
            else:
                fail(f"{name}: a diagonal segment on {layer}")
    return out


def special_statements(found, vias, name):
    """Shapes as special wiring: each rectangle as a RECT, each via at its point."""
    statements = []
    for shape in found:
        if shape[0] == "via":
            if not vias.get(shape[1]):
                fail(f"{name}: via {shape[1]} is not known")
            bottom = min((layer for layer in vias[shape[1]] if layer.startswith("M")), key=lambda layer: int(layer[1:]))
            statements.append(f"+ FIXED {bottom} 0 ( {shape[2]} {shape[3]} ) {shape[1]}")
        else:
            statements.append(f"+ FIXED + RECT {shape[1]} ( {shape[2]} {shape[3]} ) ( {shape[4]} {shape[5]} )")
    return statements


def read_nets(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} lists no net")
    return set(names)


# Held nets keep their connections in NETS, and their wires, vias and patches go to SPECIALNETS as exact
# rectangles and vias, so that the router takes them as fixed metal. The router applies no corner spacing
# against that metal, so the nets that a corner marker names next to the ECO's wiring stay regular wiring
# (--regular), which it checks fully and, in this design, leaves as it is (encode --regular checks that).
def hold(args):
    text = open(args.deffile).read()
    header, entries, tail = sections(text)
    route = read_nets(args.route)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M).group(1))
    widths = {layer: round(width * dbu) for layer, width in lef_widths(args.lef).items()}
    vias = via_layers(header, args.lef)
    rules = ndr_widths(header, dbu)
    regular = read_nets(args.regular) if args.regular else set()
    if regular & route:
        fail(f"nets both to route and to keep as regular wiring: {' '.join(sorted(regular & route)[:5])}")
    kept, special, seen, regular_seen = [], [], set(), set()
    for entry in entries:
        name = entry_name(entry)
        head, routing = split_entry(entry)
        if name in route:
            seen.add(name)
            kept.append(head + " ;\n")
            continue
        if routing is None or name in regular:
            if name in regular:
                if routing is None:
                    fail(f"{name} is to stay regular wiring but has no wiring")
                regular_seen.add(name)
            kept.append(entry)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        table = rules[rule.group(1)] if rule else {}

        def width_of(layer, taper):
            return widths[layer] if taper else table.get(layer, widths[layer])

        found = shapes(name, parse_routing(name, routing), width_of)
        lines = special_statements(found, vias, name)
        use = re.search(r"\+ USE (\S+)", head)
        special.append(f"    - {name} + USE {use.group(1) if use else 'SIGNAL'}\n      "
                       + "\n      ".join(lines) + " ;\n")
        kept.append(head + " ;\n")
    if regular - regular_seen:
        fail(f"nets to keep as regular wiring are not in the DEF: {' '.join(sorted(regular - regular_seen)[:5])}")
    missing = route - seen
    if missing:
        fail(f"{len(missing)} nets to route are not in the DEF: {' '.join(sorted(missing)[:5])}")
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", header, re.S | re.M)
    if not match:
        fail("no SPECIALNETS section before NETS")
    count = int(match.group(1)) + len(special)
    header = (header[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + "".join(special)
              + "END SPECIALNETS\n" + header[match.end():])
    with open(args.out, "w") as out:
        out.write(header + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    print(f"def_wires: {len(special)} nets held as special wiring, {len(regular_seen)} as regular wiring, "
          f"{len(seen)} left to route")


def tcl_name(name):
    return "{" + name + "}"


def encode(args):
    text = open(args.deffile).read()
    header, entries, tail = sections(text)
    route = read_nets(args.route)
    lines = ["# Generated by eco/def_wires.py encode: the routed wiring of the ECO's nets. Do not edit.",
             "set tech [[ord::get_db] getTech]", "set block [ord::get_db_block]"]
    seen = set()
    for entry in entries:
        name = entry_name(entry)
        if name not in route:
            continue
        seen.add(name)
        head, routing = split_entry(entry)
        if routing is None:
            fail(f"{name} has no wiring in {args.deffile}")
        if "NONDEFAULTRULE" in head:
            fail(f"{name} has a non-default rule, which the encoder calls here do not carry")
        lines.append(f"set net [$block findNet {tcl_name(name)}]")
        lines.append(f"if {{$net eq \"NULL\"}} {{ error \"eco: net {name} is not in the database\" }}")
        lines.append("if {[$net getWire] ne \"NULL\"} { error \"eco: net [$net getName] still has wires\" }")
        lines.append("set encoder [odb::dbWireEncoder]")
        lines.append("$encoder begin [odb::dbWire_create $net]")
        for status, layer, items, taper in parse_routing(name, routing):
            if taper:
                fail(f"{name}: TAPER, which the encoder calls here do not carry")
            lines.append(f"$encoder newPath [$tech findLayer {layer}] {status}")
            for item in items:
                if item[0] == "point":
                    lines.append(f"$encoder addPoint {item[1]} {item[2]}" + ("" if item[3] is None else f" {item[3]}"))
                elif item[0] == "rect":
                    lines.append(f"$encoder addRect {item[1]} {item[2]} {item[3]} {item[4]}")
                else:
                    via = item[1]
                    lines.append(f"if {{[set via [$tech findVia {via}]] ne \"NULL\"}} {{ $encoder addTechVia $via }} "
                                 f"elseif {{[set via [$block findVia {via}]] ne \"NULL\"}} {{ $encoder addVia $via }} "
                                 f"else {{ error \"eco: via {via} is not in the database\" }}")
        lines.append("$encoder end")
    missing = route - seen
    if missing:
        fail(f"{len(missing)} nets are not in {args.deffile}: {' '.join(sorted(missing)[:5])}")
    if args.regular:
        if not args.held:
            fail("encode --regular needs --held")
        before = nets_by_name(args.held)[1]
        after = {entry_name(entry): entry for entry in entries}
        regular = read_nets(args.regular)
        moved = sorted(name for name in regular if before.get(name) is None or after.get(name) is None
                       or without_taper(before[name]) != without_taper(after[name]))
        if moved:
            fail(f"the router changed {len(moved)} nets that it was to keep: {' '.join(moved[:5])}")
        print(f"def_wires: the {len(regular)} nets kept as regular wiring came back unchanged")
        # The router writes back a net with a non-default rule that it ripped up and restored without the
        # TAPER of its default-width pieces. Only the listed nets' wiring is encoded, so the database keeps
        # these nets as they were.
        tapers = sorted(name for name in regular if before[name] != after[name])
        if tapers:
            print(f"def_wires: {len(tapers)} of them came back with the same points and vias but without some TAPER "
                  f"flags, which are not taken: {' '.join(tapers[:5])}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"def_wires: {len(seen)} nets encoded")


def without_taper(entry):
    head, routing = split_entry(entry)
    return head, [path[:3] for path in parse_routing(entry_name(entry), routing)] if routing else None


def nets_by_name(path):
    header, entries, tail = sections(open(path).read())
    return header, {entry_name(entry): entry for entry in entries}, tail


def other_sections(header, tail):
    """Everything but NETS and the header's first lines (version, design, units are compared too)."""
    return re.sub(r"^# .*\n", "", header, flags=re.M) + tail


def compare(args):
    route = read_nets(args.route)
    start_header, start, start_tail = nets_by_name(args.deffile)
    final_header, final, final_tail = nets_by_name(args.final)
    differ = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    others = [name for name in differ if name not in route]
    unchanged = sorted(route - set(differ))
    layers = set()
    vias = via_layers(start_header + final_header, args.lef)
    for table in (start, final):
        for name in route & set(table):
            routing = split_entry(table[name])[1]
            for status, layer, items, taper in parse_routing(name, routing) if routing else []:
                layers.add(layer)
                for item in items:
                    if item[0] == "via":
                        layers.update(vias.get(item[1], [item[1]]))
    print(f"def_wires: {len(differ)} nets differ from the start, {len(differ) - len(others)} of them the ECO's")
    print(f"def_wires: layers of the ECO's old and new wires: {' '.join(sorted(layers, key=lambda l: (int(l[1:]), l[0])))}")
    failures = []
    if others:
        failures.append(f"{len(others)} other nets differ: {' '.join(others[:10])}")
    if unchanged:
        failures.append(f"{len(unchanged)} of the ECO's nets are unchanged: {' '.join(unchanged[:10])}")
    if other_sections(start_header, start_tail) != other_sections(final_header, final_tail):
        failures.append("the sections other than NETS differ (components, pins, special nets or vias)")
    for failure in failures:
        print(f"FAIL   wires        {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS   wires        only the ECO's {len(route)} nets differ from {args.deffile}")


def bbox(args):
    """The box around the listed nets' wiring, grown by --margin DEF units, as four integers. With --clusters,
    one box a line for each group of nets whose grown boxes overlap, and with --tile, a group's box that is
    wider or taller than that is cut into tiles, of which those that the grown wiring reaches are kept."""
    header, entries, tail = sections(open(args.deffile).read())
    route = read_nets(args.route)
    m = args.margin
    boxes, segments = [], []
    for entry in entries:
        name = entry_name(entry)
        if name not in route:
            continue
        routing = split_entry(entry)[1]
        if routing is None:
            fail(f"{name} has no wiring in {args.deffile}")
        pieces = []
        for path in parse_routing(name, routing):
            points = [item[1:3] for item in path[2] if item[0] == "point"]
            for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                pieces.append([min(x1, x2) - m, min(y1, y2) - m, max(x1, x2) + m, max(y1, y2) + m])
        segments += pieces
        boxes.append([min(b[0] for b in pieces), min(b[1] for b in pieces),
                      max(b[2] for b in pieces), max(b[3] for b in pieces)])
    if len(boxes) != len(route):
        seen = {entry_name(entry) for entry in entries}
        fail(f"{len(route - seen)} nets are not in {args.deffile}: {' '.join(sorted(route - seen)[:5])}")
    if not args.clusters:
        boxes = [[min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]]
    merged = True
    while merged:
        merged = False
        for i, a in enumerate(boxes):
            for b in boxes[i + 1:]:
                if overlap(a, b):
                    a[:] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    boxes.remove(b)
                    merged = True
                    break
            if merged:
                break
    if args.tile:
        tiles = []
        for x1, y1, x2, y2 in boxes:
            columns = -(-(x2 - x1) // args.tile)
            rows = -(-(y2 - y1) // args.tile)
            # Tiles overlap by the margin, so that a marker on a cut lies wholly in one of them.
            for column in range(columns):
                for row in range(rows):
                    tile = [x1 + (x2 - x1) * column // columns - m, y1 + (y2 - y1) * row // rows - m,
                            x1 + (x2 - x1) * (column + 1) // columns + m, y1 + (y2 - y1) * (row + 1) // rows + m]
                    if any(overlap(tile, segment) for segment in segments):
                        tiles.append([max(tile[0], x1), max(tile[1], y1), min(tile[2], x2), min(tile[3], y2)])
        boxes = tiles
    for box in sorted(boxes):
        print(*box)


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description="Regular wiring of a DEF, for an ECO that routes only its own nets")
    parser.add_argument("mode", choices=("hold", "encode", "compare", "bbox"),
                        help="hold: every other routed net becomes fixed special wiring; "
                             "encode: the listed nets' wiring as odb wire-encoder calls; "
                             "compare: only the listed nets differ between DEFFILE and --final; "
                             "bbox: the box around the listed nets' wiring")
    parser.add_argument("--clusters", action="store_true",
                        help="one box for each group of nets whose grown boxes overlap (bbox)")
    parser.add_argument("--tile", type=int, help="largest side of a box in DEF units, with --clusters (bbox)")
    parser.add_argument("deffile")
    parser.add_argument("--route", required=True, help="the ECO's nets, one a line, as the DEF names them")
    parser.add_argument("--lef", help="technology LEF, for the layers' default widths and the vias' layers")
    parser.add_argument("--final", help="the ECO's DEF (compare)")
    parser.add_argument("--margin", type=int, default=0, help="DEF units by which the box grows (bbox)")
    parser.add_argument("--regular", help="held nets that keep their regular wiring, one a line (hold); "
                                          "with encode, these must come back from the route unchanged")
    parser.add_argument("--held", help="the scratch design before the route, for --regular (encode)")
    parser.add_argument("--out", help="the DEF (hold) or Tcl file (encode) to write")
    args = parser.parse_args()
    if args.mode in ("hold", "compare") and not args.lef:
        fail(f"{args.mode} needs --lef")
    if args.mode in ("hold", "encode") and not args.out:
        fail(f"{args.mode} needs --out")
    if args.mode == "compare" and not args.final:
        fail("compare needs --final")
    {"hold": hold, "encode": encode, "compare": compare, "bbox": bbox}[args.mode](args)


if __name__ == "__main__":
    main()

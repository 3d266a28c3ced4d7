#!/usr/bin/env python3

import argparse
import re
import sys

# DEF orientation to the transform of a shape's (x, y) about the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_ORDER = ["west", "south", "east", "north", "notch west", "notch south"]

EDGE_TITLES = {
    "west": "West edge (x = 0)",
    "south": "South edge (y = 0)",
    "east": "East edge",
    "north": "North edge",
    "notch west": "Notch west edge, facing east (x = S/2)",
    "notch south": "Notch south edge, facing north (y = S/2)",
}


class DefError(Exception):
    pass


def read_def(path):
    """Units, die box and the raw text of every pin, read up to the end of the PINS section."""
    units = None
    die = None
    pins = []
    declared = None
    current = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not in_pins:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA (.*);", text)
                if match:
                    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
                    if len(points) != 2:
                        raise DefError("DIEAREA is not a rectangle: the L is read from the die box and the notch rule")
                    die = points
                match = re.match(r"PINS (\d+) ;", text)
                if match:
                    declared = int(match.group(1))
                    in_pins = True
                if re.match(r"(SPECIALNETS|NETS) ", text):
                    # PINS precedes both in the DEF syntax
                    break
                continue
            if text == "END PINS":
                if current is not None:
                    pins.append(current)
                break
            if text.startswith("- "):
                if current is not None:
                    pins.append(current)
                current = text
            elif current is not None:
                current += " " + text
        else:
            if in_pins:
                raise DefError("PINS section has no END PINS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA line")
    if declared is None:
        raise DefError("no PINS section")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} found")
    return units, die, pins


def parse_pin(text, units):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    ports = []
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not shapes:
            raise DefError(f"pin {name} has a port without a LAYER shape")
        if not place:
            raise DefError(f"pin {name} has no placement (PLACED, FIXED or COVER)")
        status, origin_x, origin_y, orientation = place.groups()
        if orientation not in ORIENTATIONS:
            raise DefError(f"pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        boxes = []
        for layer, x0, y0, x1, y1 in shapes:
            corners = [turn(int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = [int(origin_x) + x for x, _ in corners]
            ys = [int(origin_y) + y for _, y in corners]
            boxes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        ports.append((status, boxes))
    return {
        "name": name,
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "ports": ports,
    }


def edge_of(box, die, tolerance):
    """The edge of the L that a pin shape touches, from the die box less its northeast quarter."""
    _, x0, y0, x1, y1 = box
    (die_x0, die_y0), (die_x1, die_y1) = die
    half_x = (die_x0 + die_x1) / 2
    half_y = (die_y0 + die_y1) / 2
    if abs(x0 - die_x0) < tolerance and y1 <= die_y1:
        return "west"
    if abs(y0 - die_y0) < tolerance and x1 <= die_x1:
        return "south"
    if abs(x1 - die_x1) < tolerance and y1 <= half_y + tolerance:
        return "east"
    if abs(y1 - die_y1) < tolerance and x1 <= half_x + tolerance:
        return "north"
    if abs(x1 - half_x) < tolerance and y0 >= half_y - tolerance:
        return "notch west"
    if abs(y1 - half_y) < tolerance and x0 >= half_x - tolerance:
        return "notch south"
    return None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Print the pin tables of doc/integration.rst from a DEF's PINS section.")
    parser.add_argument("def_file", help="DEF with a PINS section, e.g. build/flow/7_final.def")
    parser.add_argument("--run", default="route-7", help="run named in the generated comment")
    arguments = parser.parse_args()

    try:
        units, die, texts = read_def(arguments.def_file)
        pins = [parse_pin(text, units) for text in texts]
    except (OSError, DefError) as error:
        sys.exit(f"pin_table: {arguments.def_file}: {error}")
    die_um = [(x / units, y / units) for x, y in die]
    tolerance = 1.0 / units

    # SIGNAL PINS BY EDGE
    by_edge = {edge: [] for edge in EDGE_ORDER}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0][1]) != 1:
            sys.exit(f"pin_table: signal pin {pin['name']} has more than one shape")
        box = pin["ports"][0][1][0]
        edge = edge_of(box, die_um, tolerance)
        if edge is None:
            sys.exit(f"pin_table: pin {pin['name']} at {box[1:]} touches no edge of the L")
        by_edge[edge].append((pin, box))

    print(f".. Generated by scripts/pin_table.py from the DEF of run {arguments.run}. Do not edit by hand.")
    print()

    # SUMMARY BY EDGE
    rows = []
    for edge in EDGE_ORDER:
        entries = by_edge[edge]
        if not entries:
            continue
        along = 2 if edge in ("west", "east", "notch west") else 1
        entries.sort(key=lambda entry: (entry[1][along], natural(entry[0]["name"])))
        centres = [(box[along] + box[along + 2]) / 2 for _, box in entries]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        axis = "y" if along == 2 else "x"
        rows.append([
            edge,
            str(len(entries)),
            ", ".join(sorted({box[0] for _, box in entries})),
            f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}",
            ", ".join(f"{step:g}" for step in steps) or "-",
        ])
    for line in rst_table(["edge", "pins", "layer", "span (um)", "pitch (um)"], rows):
        print(line)
    print()

    # PINS OF EACH EDGE
    for edge in EDGE_ORDER:
        entries = by_edge[edge]
        if not entries:
            continue
        title = f"{EDGE_TITLES[edge]}, {len(entries)} pins"
        print(title)
        print("~" * len(title))
        print()
        rows = []
        for pin, (layer, x0, y0, x1, y1) in entries:
            rows.append([
                f"``{pin['name']}``",
                pin["direction"].lower(),
                layer,
                f"{(x0 + x1) / 2:.3f}",
                f"{(y0 + y1) / 2:.3f}",
                f"{x1 - x0:.3f} x {y1 - y0:.3f}",
            ])
        for line in rst_table(["pin", "dir", "layer", "x (um)", "y (um)", "size (um)"], rows):
            print(line)
        print()

    # SUPPLY PINS
    if not supplies:
        sys.exit("pin_table: no power or ground pin")
    title = "Supply pins"
    print(title)
    print("~" * len(title))
    print()
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        boxes = [box for _, port_boxes in pin["ports"] for box in port_boxes]
        for layer in sorted({box[0] for box in boxes}):
            shapes = sorted(box for box in boxes if box[0] == layer)
            centres = sorted({round((box[1] + box[3]) / 2, 3) for box in shapes})
            widths = sorted({round(min(box[3] - box[1], box[4] - box[2]), 3) for box in shapes})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            vertical = all(box[4] - box[2] > box[3] - box[1] for box in shapes)
            axis = "x" if vertical else "y"
            rows.append([
                f"``{pin['name']}``",
                layer,
                str(len(shapes)),
                "vertical" if vertical else "horizontal",
                f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}",
                ", ".join(f"{step:g}" for step in steps) or "-",
                ", ".join(f"{width:g}" for width in widths),
            ])
    for line in rst_table(["pin", "layer", "straps", "direction", "centres (um)", "step (um)", "width (um)"], rows):
        print(line)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# The kit's models name only the RVT cells, and the LVT and SLVT cells have the same function.
FLAVOURS = ("R", "L", "SL")

# Clock gates come from the project's own model, which has ICGx1 only.
REPLACED = re.compile(r"^ICG")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.M | re.S)
TIMING = re.compile(r"^\s*// Timing.*?endspecify\s*$", re.M | re.S)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((\w+), (int_fwire_\w+)\);", re.M)


def strip_timing(name, ports, body):
    body, count = TIMING.subn("", body)
    if count != 1:
        sys.exit(f"cells: {name} has {count} timing sections, expected one")
    # The timing checks drove the delayed copies of the inputs, so the inputs take their place.
    for port in ports:
        body = re.sub(rf"\bdelayed_{port}\b", port, body)
    if "delayed_" in re.sub(r"\bdelayed_\w+__bar\b", "", body):
        sys.exit(f"cells: {name} keeps a delayed input after the timing section is removed")

    # wire lines may now name ports, which are declared already
    kept = []
    for line in body.splitlines():
        match = re.match(r"^(\s*)wire\s+(.*);\s*$", line)
        if match:
            names = [n.strip() for n in match.group(2).split(",") if n.strip() not in ports]
            if not names:
                continue
            line = f"{match.group(1)}wire {', '.join(names)};"
        kept.append(line)
    return "\n".join(kept)


def delay_outputs(name, body, delay):
    outputs = set(re.findall(r"^\s*output\s+(.*);", body, re.M)[0].replace(" ", "").split(","))
    count = 0

    def delayed(match):
        nonlocal count
        if match.group(2) not in outputs:
            return match.group(0)
        count += 1
        return f"{match.group(1)}buf #({delay}) ({match.group(2)}, {match.group(3)});"

    body = OUTPUT_BUFFER.sub(delayed, body)
    if count == 0:
        sys.exit(f"cells: sequential cell {name} has no output buffer to delay")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--delay", default="0.005", help="flop and latch output delay in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        sys.exit(f"cells: no asap7sc7p5t_*_RVT_TT_*.v models in {args.kit}")

    primitives = {}
    modules = []
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            name, port_list, body = match.groups()
            if REPLACED.match(name):
                continue
            ports = [p.strip() for p in port_list.split(",")]
            body = strip_timing(name, ports, body)
            # The clock tree has no delay here, so a flop on a deep branch would see data that a
            # flop on a shallow branch has already changed in the same time step. Flop and latch
            # outputs are delayed by a few ps to avoid it.
            if re.search(r"^\s*altos_", body, re.M):
                body = delay_outputs(name, body, args.delay)
            modules.append((name, port_list, body))

    # UDPs stay as the kit wrote them, once each
    lines = ["`timescale 1ns/1ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    for flavour in FLAVOURS:
        for name, port_list, body in modules:
            lines.append(f"module {name}_ASAP7_75t_{flavour} ({port_list});{body}\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cells: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, "
          f"output delay {args.delay} ns, {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Where a sign-off run's power goes.

Usage: python3 scripts/power_breakdown.py RUN_FOLDER [--out FILE]

RUN_FOLDER is a sign-off run's output folder (build/signoff/NAME). Read, never written:
  report.json             the run's figures (power groups, window)
  power/instances.tsv     each instance's internal, switching and leakage power from the timer, on the workload
  power/clocks.log        the GROUP lines: which instances sign-off counts as clock and as sequential
  activity/activity.tcl   each pin's transition density (per second) and duty over the power window
  layout/final.v          the final netlist, for the connections

Nothing here judges the design; it divides sign-off's own figures. Where a figure is an estimate (the
register clock pins, the units of unnamed cells), the text says how it was made. Any file missing, or any
line of the netlist or the activity that is not understood, stops the script with an error.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"power_breakdown: {text}")


def read_netlist(path):
    """{instance: (master, {pin: [nets]})}, {net: [(instance, pin)]}."""
    text = path.read_text()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    instances = {}
    ident = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(rf"^({ident})\s+({ident})\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: statement not understood: {statement[:120]}")
        master, name, ports = match[1], match[2].lstrip("\\"), match[3]
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", ports, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [n.strip().lstrip("\\") for n in nets.strip("{}").split(",")]
            else:
                nets = [nets.lstrip("\\")] if nets else []
            pins[pin] = [n for n in nets if n]
        instances[name] = (master, pins)
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))
    return instances, loads


def read_activity(path):
    """{'instance.pin' or port: (density per second, duty)}."""
    activity = {}
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not match:
            fail(f"{path}: line not understood: {line[:120]}")
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    if not activity:
        fail(f"{path}: no activity")
    return activity


OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def is_output(master, pin):
    if master.startswith("fake"):
        return pin.startswith("rd_out")
    return pin in OUTPUTS


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match[1]] if match else "macro"


def unit_of_name(name):
    match = re.match(r"^(u_[a-z_0-9]+)\.", name)
    return match[1] if match else None


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = lambda row: "  ".join(str(v).rjust(w) if i else str(v).ljust(w) for i, (v, w) in enumerate(zip(row, widths)))
    return "\n".join([line(header), "  ".join("-" * w for w in widths)] + [line(row) for row in rows])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--out")
    args = parser.parse_args()
    run = Path(args.run)
    for part in ("report.json", "power/instances.tsv", "power/clocks.log", "activity/activity.tcl", "layout/final.v"):
        if not (run / part).is_file():
            fail(f"{run / part} is missing")
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw", "bench_both_busy_from_ns", "bench_both_busy_to_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    power = {}
    for line in (run / "power/instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv: line not understood: {line[:120]}")
        power[fields[0]] = (fields[1], *map(float, fields[2:]))
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", (run / "power/clocks.log").read_text(), re.M)}
    if not groups:
        fail("clocks.log has no GROUP lines")
    instances, loads = read_netlist(run / "layout/final.v")
    activity = read_activity(run / "activity/activity.tcl")
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, e.g. {missing[:3]}")

    mw = lambda watts: watts * 1e3
    total = lambda name: power[name][4]
    out = []
    say = out.append
    window = (figures["bench_both_busy_from_ns"], figures["bench_both_busy_to_ns"])
    say(f"Written by scripts/power_breakdown.py from the sign-off run {run.name} ({report.get('verdict', '?')}),")
    say(f"power window {window[0]:.0f} to {window[1]:.0f} ns of the workload run")
    say("")

    # 1. GROUPS
    macros = [name for name, (master, _) in instances.items() if master.startswith("fake")]
    macro_sta = sum(total(name) for name in macros)
    std = [name for name in instances if name not in macros and total(name) > 0]
    std_total = sum(total(name) for name in std)
    say("== Sign-off's groups (report.json) ==")
    rows = [(key, f"{figures[key]:.3f}") for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                                     "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")]
    rows.append(("power_mw - macro_power_mw (standard cells)", f"{figures['power_mw'] - figures['macro_power_mw']:.3f}"))
    say(table(rows, ("figure", "mW")))
    say("")
    say(f"The macro group is the timer's power of the 14 macros from their Liberty on the workload, {mw(macro_sta):.3f} mW,")
    say(f"plus the fixed power.macro_mw of the limits, {figures['macro_power_mw'] - mw(macro_sta):.3f} mW. internal, switching and")
    say(f"leakage are the timer's columns over every instance, macros included, and leave out the fixed part.")
    say(f"Standard cells from instances.tsv: {mw(std_total):.3f} mW "
        f"(internal {mw(sum(power[n][1] for n in std)):.3f}, switching {mw(sum(power[n][2] for n in std)):.3f}, "
        f"leakage {mw(sum(power[n][3] for n in std)):.3f}).")
    say("")

    # DRIVERS
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if is_output(master, pin):
                for net in nets:
                    driver[net] = (name, pin)

    # 2. CLOCK NETWORK
    clock_cells = [name for name, group in groups.items() if group == "clock"]
    sequential = [name for name, group in groups.items() if group == "sequential"]
    registers = [name for name in sequential if instances[name][0].startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))]
    say("== Clock network (sign-off's clock group, divided by cell) ==")
    by_master = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock_cells:
        master = instances[name][0]
        kind = "clock gate" if master.startswith("ICG") else "tree buffer" if master.startswith(("BUF", "INV", "HB", "CKINV")) else "other"
        entry = by_master[(kind, master)]
        entry[0] += 1
        entry[1] += total(name)
        entry[2] += power[name][1]
        entry[3] += power[name][2]
    rows = [(kind, master, count, f"{mw(watts):.3f}", f"{mw(internal):.3f}", f"{mw(switching):.3f}")
            for (kind, master), (count, watts, internal, switching) in sorted(by_master.items(), key=lambda item: -item[1][1])]
    say(table(rows, ("kind", "cell", "count", "mW", "internal", "switching (its net)")))
    say("")
    # Register clock pins: a register whose outputs never move in the window draws only what its clock pin
    # (and any moving D, SI or SE) costs. The median of those, per clock transition, is taken as the clock pin's
    # cost, and every register is charged that much for its own clock pin's transitions.
    per_transition = collections.defaultdict(list)
    for name in registers:
        master, pins = instances[name]
        outs = [pin for pin in pins if is_output(master, pin)]
        if any(activity.get(f"{name}.{pin}", (1, 0))[0] > 0 for pin in outs):
            continue
        ins = [pin for pin in pins if pin not in outs and pin != "CLK"]
        if any(activity.get(f"{name}.{pin}", (1, 0))[0] > 0 for pin in ins):
            continue
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        if clock > 0:
            per_transition[master].append(power[name][1] / clock)
    clock_pin = 0.0
    clock_pin_count = 0
    cost = {}
    for master, values in per_transition.items():
        values.sort()
        cost[master] = values[len(values) // 2]
    for name in registers:
        master = instances[name][0]
        density = activity.get(f"{name}.CLK", (0, 0))[0]
        if master in cost and density > 0:
            clock_pin += cost[master] * density
            clock_pin_count += 1
    say(f"Register clock pins (estimate): {clock_pin_count} registers with a moving clock pin, {mw(clock_pin):.3f} mW of the")
    say(f"sequential group's {figures['sequential_power_mw']:.3f} mW. Each register is charged, per clock transition, the median")
    say(f"internal power of the registers of its cell whose inputs and outputs never moved in the window "
        + ", ".join(f"{master}: {len(per_transition[master])} such, {cost[master] * 1e15:.3f} fJ a transition" for master in sorted(cost)) + ".")
    say("The clock pins' capacitance is charged to the net's driver (the tree buffer's switching column above).")
    say("")

    # CLOCK GATES AND THE REGISTERS BEHIND THEM
    def clock_source(name, pin="CLK"):
        """The clock gate whose output reaches this pin through buffers, or None."""
        nets = instances[name][1].get(pin, [])
        seen = 0
        while nets and seen < 64:
            seen += 1
            found = driver.get(nets[0])
            if not found:
                return None
            inst, _ = found
            master, pins = instances[inst]
            if master.startswith("ICG"):
                return inst
            if not master.startswith(("BUF", "INV", "HB")):
                return None
            nets = pins.get("A", [])
        return None

    gate_of = {name: clock_source(name) for name in registers}
    gated = [name for name in registers if gate_of[name]]
    unit = {name: unit_of_name(name) for name in instances}
    say("== Clock gating ==")
    say(f"{len(gated)} of {len(registers)} registers ({100 * len(gated) / len(registers):.1f}%) are clocked through one of the "
        f"{sum(1 for n in instances if instances[n][0].startswith('ICG'))} clock gates.")
    members = collections.defaultdict(list)
    for name in gated:
        members[gate_of[name]].append(name)
    families = collections.defaultdict(lambda: [0, 0, 0.0, [], 0.0])
    for gate, flops in members.items():
        family = re.sub(r"\[\d+\]", "[*]", gate)
        entry = families[family]
        entry[0] += 1
        entry[1] += len(flops)
        entry[2] += sum(total(f) for f in flops) + total(gate)
        entry[3].append(activity.get(f"{gate}.ENA", (0, 0))[1])
        entry[4] += activity.get(f"{gate}.GCLK", (0, 0))[0]
    rows = []
    for family, (gates, flops, watts, duties, density) in sorted(families.items(), key=lambda item: -item[1][2]):
        duties.sort()
        rows.append((family, gates, flops, f"{mw(watts):.3f}", f"{100 * sum(duties) / len(duties):.1f}",
                     f"{100 * duties[0]:.1f}-{100 * duties[-1]:.1f}"))
    say(table(rows, ("gate group", "gates", "registers", "mW (gates + registers)", "mean enable duty %", "range %")))
    say("The enable duty is the share of the window in which the gate's ENA pin is high.")
    say("")
    clock_freq = {}
    for name in registers:
        clock_freq[name] = activity.get(f"{name}.CLK", (0, 0))[0] / 2
    free = [name for name in registers if not gate_of[name]]
    say(f"Free-running registers (no clock gate ahead of them): {len(free)}")
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    for name in free:
        entry = by_unit[unit[name] or "(top level)"]
        entry[0] += 1
        entry[1] += total(name)
        if "$_DFFE" in name or "$_SDFFE" in name or "$_SDFFCE" in name:
            entry[2] += 1
        master, pins = instances[name]
        q = max((activity.get(f"{name}.{pin}", (0, 0))[0] for pin in pins if is_output(master, pin)), default=0)
        if clock_freq[name] > 0:
            entry[3] += q / 2 / clock_freq[name]
            entry[4] += 1
    rows = [(u, count, f"{mw(watts):.3f}", with_enable, f"{100 * change / max(timed, 1):.2f}")
            for u, (count, watts, with_enable, change, timed) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    say(table(rows, ("unit", "registers", "mW", "with an enable in synthesis", "mean Q change per cycle %")))
    say("'with an enable' counts the registers that synthesis mapped from an enable flop ($_DFFE, $_SDFFE, $_SDFFCE): the")
    say("enable became a multiplexer ahead of D, so its net is not named in the netlist and its duty is not read here.")
    say("The Q change rate is the share of clock cycles in which the register's output changed, the least enable duty")
    say("that would keep its function.")
    say("")

    # 3. UNITS AND THRESHOLDS
    # Registers carry their unit's path; other cells take the unit of a neighbour a few steps out (as the
    # placement picture does); clock cells take the unit that most of the registers below them belong to.
    for step in range(4):
        for name, (master, pins) in instances.items():
            if unit[name]:
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if len(loads[net]) > 64:
                        continue
                    found = next((unit[other] for other, _ in loads[net] if unit[other]), None)
                    if found:
                        unit[name] = found
                        break
                if unit[name]:
                    break
    below = collections.defaultdict(collections.Counter)
    for name in registers:
        nets = instances[name][1].get("CLK", [])
        for _ in range(64):
            if not nets or nets[0] not in driver:
                break
            inst = driver[nets[0]][0]
            if unit[name]:
                below[inst][unit[name]] += 1
            nets = instances[inst][1].get("A", instances[inst][1].get("CLK", []))
    for name in clock_cells:
        if below[name]:
            unit[name] = below[name].most_common(1)[0][0]
    say("== By unit (standard cells; unnamed cells by neighbour) ==")
    by = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for name in std:
        entry = by[unit[name] or "(top level)"]
        entry[0] += 1
        entry[1] += total(name)
        entry[2] += power[name][3]
        entry[3][groups.get(name, "combinational")] += total(name)
    rows = [(u, count, f"{mw(watts):.3f}", f"{mw(parts['clock']):.3f}", f"{mw(parts['sequential']):.3f}",
             f"{mw(parts['combinational']):.3f}", f"{leak * 1e6:.1f}")
            for u, (count, watts, leak, parts) in sorted(by.items(), key=lambda item: -item[1][1])]
    say(table(rows, ("unit", "cells", "mW", "clock", "sequential", "combinational", "leakage uW")))
    say("")
    say("== By threshold voltage (standard cells) ==")
    by = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in std:
        entry = by[vt_of(power[name][0])]
        entry[0] += 1
        entry[1] += total(name)
        entry[2] += power[name][3]
    rows = [(vt, count, f"{mw(watts):.3f}", f"{leak * 1e6:.1f}") for vt, (count, watts, leak) in sorted(by.items())]
    say(table(rows, ("threshold", "cells", "mW", "leakage uW")))
    say("")

    # 4. HOLD BUFFERS
    say("== Hold buffers ==")
    holds = [name for name in instances if re.match(r"^hold\d+$", name) or instances[name][0].startswith("HB")]
    holds = [name for name in holds if name not in clock_cells]
    def reaches_si(name, depth=0):
        master, pins = instances[name]
        for net in pins.get("Y", []):
            for other, pin in loads[net]:
                if other == name:
                    continue
                if pin == "SI":
                    return True
                if depth < 8 and (re.match(r"^hold\d+$", other) or instances[other][0].startswith("HB")) and pin == "A":
                    if reaches_si(other, depth + 1):
                        return True
        return False
    def reaches_functional(name, depth=0):
        master, pins = instances[name]
        for net in pins.get("Y", []):
            for other, pin in loads[net]:
                if other == name:
                    continue
                omaster = instances[other][0]
                if (re.match(r"^hold\d+$", other) or omaster.startswith("HB")) and pin == "A":
                    if depth < 8 and reaches_functional(other, depth + 1):
                        return True
                elif pin != "SI":
                    return True
        return False
    on_scan = [name for name in holds if reaches_si(name)]
    moving = [name for name in on_scan if activity.get(f"{name}.A", (0, 0))[0] > 0]
    say(f"{len(holds)} hold buffers, {mw(sum(total(n) for n in holds)):.4f} mW in all "
        f"({mw(sum(power[n][3] for n in holds)):.4f} mW of it leakage).")
    say(f"{len(on_scan)} of them lead to a scan-in pin; {len(moving)} of those see their input move in the window "
        f"(they switch with functional data), drawing {mw(sum(total(n) for n in moving)):.4f} mW; "
        f"{sum(1 for n in on_scan if reaches_functional(n))} of the scan ones also reach a functional pin.")
    by = collections.Counter(instances[n][0] for n in holds)
    say("By cell: " + ", ".join(f"{m} {c}" for m, c in by.most_common()))
    say("")

    # 5. TOP CELL TYPES AND NETS
    say("== The 20 cell types that draw the most (standard cells and macros, timer's power only) ==")
    by = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in instances:
        entry = by[power[name][0]]
        entry[0] += 1
        entry[1] += total(name)
        entry[2] += power[name][1]
        entry[3] += power[name][2]
        entry[4] += power[name][3]
    rows = [(m, c, f"{mw(w):.3f}", f"{mw(i):.3f}", f"{mw(s):.3f}", f"{l * 1e6:.1f}")
            for m, (c, w, i, s, l) in sorted(by.items(), key=lambda item: -item[1][1])[:20]]
    say(table(rows, ("cell", "count", "mW", "internal", "switching", "leakage uW")))
    say("")
    say("== The 20 nets that draw the most (the switching power of their single-output driver) ==")
    rows = []
    for net, (inst, pin) in driver.items():
        master, pins = instances[inst]
        outs = [p for p in pins if is_output(master, p)]
        if len(outs) != 1 or master.startswith("fake"):
            continue
        rows.append((net, master, len(loads[net]) - 1, activity.get(f"{inst}.{pin}", (0, 0))[0] / 1e6, power[inst][2]))
    rows.sort(key=lambda row: -row[4])
    say(table([(n, m, f, f"{d:.1f}", f"{s * 1e6:.2f}") for n, m, f, d, s in rows[:20]],
              ("net", "driver cell", "loads", "transitions per us", "switching uW")))
    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()

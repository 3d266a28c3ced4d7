#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 16

HEADER = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(\d+)\s+(even|odd)\s*$")
CELL = re.compile(r"^\s*(\d+)\s+(\S+)\s+(clk|pclk)\s+([01])(\s+lockup)?\s*$")
INSTANCE = re.compile(r"^\s*(SDF\w+|DLL\w+)_ASAP7_75t_\w+\s+(\S+)\s*\(", re.M)


def read_chains(path):
    chains = {}
    errors = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                index, port_in, port_out, flops, lockups, inversions, parity = header.groups()
                current = int(index)
                if current in chains:
                    errors.append(f"line {number}: chain {current} described twice")
                if int(port_in) != current or int(port_out) != current:
                    errors.append(f"line {number}: chain {current} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                if int(inversions) % 2 != (parity == "odd"):
                    errors.append(f"line {number}: chain {current} has {inversions} inversions but is marked {parity}")
                chains[current] = {"flops": int(flops), "lockups": int(lockups), "odd": parity == "odd",
                                   "cells": 0, "latches": 0, "next": 0, "names": []}
                continue
            cell = CELL.match(line)
            if not cell or current is None:
                errors.append(f"line {number}: not a chain header or cell line")
                continue
            chain = chains[current]
            position = int(cell.group(1))
            chain["names"].append((cell.group(2).replace("\\", ""), bool(cell.group(5))))
            if cell.group(5):
                chain["latches"] += 1
                if position != chain["next"]:
                    errors.append(f"line {number}: lockup latch at position {position}, expected {chain['next']}")
            else:
                if position != chain["next"]:
                    errors.append(f"line {number}: flop at position {position}, expected {chain['next']}")
                chain["cells"] += 1
                chain["next"] = position + 1

    for index, chain in sorted(chains.items()):
        if chain["cells"] != chain["flops"]:
            errors.append(f"chain {index}: header gives {chain['flops']} flops, {chain['cells']} are listed")
        if chain["latches"] != chain["lockups"]:
            errors.append(f"chain {index}: header gives {chain['lockups']} lockup latches, {chain['latches']} are listed")
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        errors.append(f"chains missing: {' '.join(map(str, missing))}")
    return chains, errors


# Every scan flop and lockup latch of the netlist must be on exactly one chain.
def compare_netlist(chains, path):
    with open(path) as handle:
        text = handle.read()
    placed = {}
    for match in INSTANCE.finditer(text):
        placed[match.group(2).lstrip("\\")] = match.group(1).startswith("DLL")
    listed = {}
    errors = []
    for index, chain in sorted(chains.items()):
        for name, lockup in chain["names"]:
            if name in listed:
                errors.append(f"{name} is on chain {listed[name]} and chain {index}")
            listed[name] = index
            if name not in placed:
                errors.append(f"chain {index}: {name} is not a scan flop or lockup latch of the netlist")
            elif placed[name] != lockup:
                errors.append(f"chain {index}: {name} is listed as a {'lockup latch' if lockup else 'flop'}")
    for name in sorted(set(placed) - set(listed)):
        errors.append(f"{name} is in the netlist and on no chain")
    return len(placed), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description", help="chain description written by the flow")
    parser.add_argument("--netlist", help="netlist whose scan cells the description must list")
    parser.add_argument("--out", required=True, help="table for the testbench: chain, flops, parity")
    parser.add_argument("--alter", default="", help="CHAIN:longer, CHAIN:shorter or CHAIN:parity, to see the check fail")
    args = parser.parse_args()

    chains, errors = read_chains(args.description)
    if args.netlist and not errors:
        cells, netlist_errors = compare_netlist(chains, args.netlist)
        errors += netlist_errors[:20]
        if len(netlist_errors) > 20:
            errors.append(f"and {len(netlist_errors) - 20} more")
        if not netlist_errors:
            print(f"chains: the {cells} scan flops and lockup latches of {args.netlist} are each on one chain")
    for error in errors:
        print(f"chains: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)

    if args.alter:
        index, _, change = args.alter.partition(":")
        if not index.isdigit() or int(index) not in chains or change not in ("longer", "shorter", "parity"):
            sys.exit(f"chains: --alter {args.alter} is not CHAIN:longer, CHAIN:shorter or CHAIN:parity")
        chain = chains[int(index)]
        chain["flops"] += {"longer": 1, "shorter": -1, "parity": 0}[change]
        chain["odd"] ^= change == "parity"
        print(f"chains: chain {index} altered ({change}), expected {chain['flops']} flops, "
              f"{'odd' if chain['odd'] else 'even'}")

    with open(args.out, "w") as handle:
        for index, chain in sorted(chains.items()):
            handle.write(f"{index} {chain['flops']} {int(chain['odd'])}\n")
    total = sum(chain["flops"] for chain in chains.values())
    print(f"chains: {len(chains)} chains, {total} flops, "
          f"{sum(chain['lockups'] for chain in chains.values())} lockup latches, from {args.description}")


if __name__ == "__main__":
    main()

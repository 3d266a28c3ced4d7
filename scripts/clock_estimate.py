#!/usr/bin/env python3
"""Compare estimated clock arrivals with extracted ones, per pin and over consecutive chain flops."""

import argparse
import sys

import numpy as np


def arrivals(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            value = float(value)
            if value < 5000.0:    # tck's registers, on the falling edge of a 40 ns clock
                found[name.replace("\\", "")] = value
    if not found:
        sys.exit(f"clock_estimate: no arrivals in {path}")
    return found


def chain_pairs(path):
    pairs, chain = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chain = []
                continue
            name = fields[1].replace("\\", "") + "/CLK"
            if chain:
                pairs.append((chain[-1], name))
            chain.append(name)
    if not pairs:
        sys.exit(f"clock_estimate: no chains in {path}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted")
    parser.add_argument("estimates", nargs="+")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    extracted = arrivals(args.extracted)
    pairs = chain_pairs(args.chains)
    print(f"{'estimate':40} {'pins':>6} {'mean':>7} {'sigma':>6} {'pairs':>6} {'sigma':>6} {'p99.9':>6}")
    for path in args.estimates:
        estimate = arrivals(path)
        names = [name for name in extracted if name in estimate]
        if len(names) < 0.99 * len(extracted):
            sys.exit(f"clock_estimate: {path} has {len(names)} of {len(extracted)} pins")
        error = np.array([extracted[name] - estimate[name] for name in names])
        skew = np.array([(extracted[b] - extracted[a]) - (estimate[b] - estimate[a])
                         for a, b in pairs if a in estimate and b in estimate and a in extracted and b in extracted])
        print(f"{path:40} {len(names):6d} {error.mean():7.1f} {error.std():6.1f} {len(skew):6d} {skew.std():6.1f} "
              f"{np.percentile(skew, 99.9):6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

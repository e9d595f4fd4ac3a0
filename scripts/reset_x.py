#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from simulation import simulate

# Shift cycles beyond the longest chain before the scan outputs are watched
SHIFT_MARGIN = 16


def longest_chain(path):
    with open(path) as chain_file:
        return max(int(line.split()[3]) for line in chain_file if line.startswith("chain "))


def main():
    parser = argparse.ArgumentParser(description="Reset from an unknown state in four-state simulation")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=170)
    args = parser.parse_args()

    # The RTL has no chains and drives scan_out low.
    shift_cycles = SHIFT_MARGIN
    if args.chains:
        shift_cycles += longest_chain(args.chains)
    sources = args.models + args.files + [args.bench, f"+shift_cycles={shift_cycles}"]
    code, log = simulate(args.run, sources, args.out, args.timeout)

    # RESULTS
    unknown = collections.Counter()
    first = {}
    totals = None
    for line in log:
        match = re.match(r"\s*([\d.]+) ns: (\S+) is ", line)
        if match:
            unknown[match.group(2)] += 1
            first.setdefault(match.group(2), match.group(1))
        match = re.match(r"func and shift: (\d+) samples, (\d+) unknown", line)
        if match:
            totals = [int(value) for value in match.groups()]
    print(f"{len(args.files)} files, {shift_cycles} shift cycles")

    failed = 0
    for name, count in sorted(unknown.items()):
        print(f"FAIL unknown {name}: first at {first[name]} ns")
        failed += 1
    if totals is None or totals[0] == 0:
        print("FAIL no samples reported")
        failed += 1
    else:
        print(f"{totals[0]} samples of the control outputs, {totals[1]} unknown")
        if totals[1] > 0 and not unknown:
            failed += 1
    if code != 0:
        print(f"FAIL simulator exit {code}, log in {args.out}/sim.log")
        failed += 1
    if failed:
        return 1
    print("no unknown control output after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import re
import sys

from simulation import simulate

CHAINS = 8


def read_lengths(path):
    """Chain lengths from the stitch report, checked against its flop lists."""
    lengths = []
    counts = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if words and words[0] == "chain":
                lengths.append(int(words[3]))
                counts.append(0)
            elif words:
                counts[-1] += 1
    if lengths != counts:
        raise SystemExit(f"FAIL {path}: lengths {lengths} do not match the flop lists {counts}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=170)
    args = parser.parse_args()

    lengths = read_lengths(args.chains)
    if len(lengths) != CHAINS:
        print(f"FAIL {len(lengths)} chains in {args.chains}, expected {CHAINS}")
        return 1
    sources = args.models + [args.netlist, args.bench]
    sources += [f"+length{k}={length}" for k, length in enumerate(lengths)]
    code, log = simulate(args.run, sources, args.out, args.timeout)

    # RESULTS
    # Each chain must report its own length and a clean compare.
    failed = 0
    reported = {}
    for line in log:
        match = re.match(r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            reported[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("chain "):
            print(f"  {line}")
    for k, length in enumerate(lengths):
        if k not in reported:
            print(f"FAIL chain {k}: no result")
            failed += 1
            continue
        seen_length, compared, mismatches = reported[k]
        print(f"chain {k} length {length}: {compared} bits compared, {mismatches} mismatches")
        if seen_length != length or compared == 0 or mismatches > 0:
            print(f"FAIL chain {k}: broken")
            failed += 1
    if code != 0:
        print(f"FAIL simulator exit {code}, log in {args.out}/sim.log")
        failed += 1
    if failed:
        return 1
    print(f"scan shift passed on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())

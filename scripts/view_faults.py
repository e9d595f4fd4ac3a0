#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


def late_arcs(lines, args):
    # Every delay table under the matching pins grows by the same time;
    # constraint and transition tables stay. A bus bit is named in full, as
    # its brackets would be a set in a pattern.
    pin = None
    in_delay = False
    changed = 0
    out = []
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*cell_(rise|fall)\(", line):
            in_delay = pin is not None and (pin == args.pins or fnmatch.fnmatchcase(pin, args.pins))
        elif in_delay and line.strip() == "}":
            in_delay = False
        elif in_delay and '"' in line:
            head, quoted, tail = line.split('"', 2)
            values = [f"{float(value) + args.ns:.5f}" for value in quoted.split(",")]
            line = f'{head}"{",".join(values)}"{tail}'
            changed += 1
        out.append(line)
    if not changed:
        raise SystemExit(f"no delay table under pins {args.pins}")
    print(f"{changed} rows of delay tables under {args.pins} later by {args.ns} ns")
    return out


def drop_pin(lines, args):
    # The pin's group, as far as its braces reach
    out = []
    depth = 0
    dropped = False
    for line in lines:
        if not depth and re.match(rf'\s*pin\("{re.escape(args.pin)}"\)\s*\{{', line):
            depth = 1
            dropped = True
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        out.append(line)
    if not dropped:
        raise SystemExit(f"no pin {args.pin}")
    print(f"pin {args.pin} dropped")
    return out


def pin_layer(lines, args):
    out = []
    pin = None
    changed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin == args.pin and words[:1] == ["LAYER"] and len(words) == 3:
            line = line.replace(f"LAYER {words[1]}", f"LAYER {args.layer}")
            changed += 1
        out.append(line)
    if not changed:
        raise SystemExit(f"no shape of pin {args.pin}")
    print(f"pin {args.pin} moved to {args.layer}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF or Liberty view with one fault put in")
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    late = faults.add_parser("late-arcs")
    late.add_argument("--pins", required=True)
    late.add_argument("--ns", type=float, required=True)
    drop = faults.add_parser("drop-pin")
    drop.add_argument("--pin", required=True)
    layer = faults.add_parser("pin-layer")
    layer.add_argument("--pin", required=True)
    layer.add_argument("--layer", required=True)
    args = parser.parse_args()

    with open(args.view) as view:
        lines = view.readlines()
    fault = {"late-arcs": late_arcs, "drop-pin": drop_pin, "pin-layer": pin_layer}[args.fault]
    lines = fault(lines, args)
    with open(args.out, "w") as out:
        out.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())

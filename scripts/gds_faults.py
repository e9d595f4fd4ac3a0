#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def topmetal2_strips(layout, top, args):
    # Two parallel strips side by side in the middle of the block
    layer = layout.layer(args.layer, args.datatype)
    centre = top.bbox().center()
    width, length, space = (round(value / layout.dbu) for value in (args.width, args.length, args.space))
    for offset in (-space // 2 - width, space // 2):
        top.shapes(layer).insert(db.Box(centre.x - length // 2, centre.y + offset,
                                        centre.x + length // 2, centre.y + offset + width))
    print(f"two strips of {args.width} x {args.length} um, {args.space} um apart, "
          f"on {args.layer}/{args.datatype}")


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one fault put in")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    strips = faults.add_parser("topmetal2-strips")
    strips.add_argument("--layer", type=int, default=134)
    strips.add_argument("--datatype", type=int, default=0)
    strips.add_argument("--width", type=float, default=10.0)
    strips.add_argument("--length", type=float, default=100.0)
    strips.add_argument("--space", type=float, default=3.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    {"topmetal2-strips": topmetal2_strips}[args.fault](layout, top, args)
    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

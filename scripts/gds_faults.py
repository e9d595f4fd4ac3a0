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


def antenna_wire(layout, top, args):
    # A lone inverter whose input pin carries a long Metal2 wire and no diode
    cells = db.Layout()
    cells.read(args.cells)
    inverter = cells.cell(args.cell)
    probe = layout.create_cell(args.cell)
    probe.copy_tree(inverter)
    top.insert(db.CellInstArray(probe.cell_index(), db.Trans()))
    metal1, via1, metal2 = (layout.layer(number, 0) for number in (8, 19, 10))
    pin = db.DBox(0.31, 1.52, 0.625, 1.85)
    top.shapes(metal1).insert(pin)
    top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
    top.shapes(metal2).insert(db.DBox(0.3, 1.5, 0.3 + args.length, 1.87))
    print(f"{args.cell} with a Metal2 wire of {0.37 * args.length:.1f} um2 on its input")


def base_shape(layout, top, args):
    # One box of a base layer in the middle of the block
    layer = layout.layer(args.layer, args.datatype)
    centre = top.bbox().center()
    half = round(args.size / layout.dbu / 2)
    top.shapes(layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    print(f"a box of {args.size} um on {args.layer}/{args.datatype} at {centre.x * layout.dbu:.3f} "
          f"{centre.y * layout.dbu:.3f}")


def move_instance(layout, top, args):
    # The instance that carries the name as its GDS property, shifted in x
    for instance in top.each_inst():
        if instance.prop_id and dict(layout.properties(instance.prop_id)).get(1) == args.name:
            instance.transform(db.Trans(db.Vector(round(args.dx / layout.dbu), 0)))
            print(f"{args.name} ({instance.cell.name}) moved by {args.dx} um")
            return
    raise SystemExit(f"FAIL no instance {args.name} in {top.name}")


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one fault put in")
    parser.add_argument("--gds")
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    strips = faults.add_parser("topmetal2-strips")
    strips.add_argument("--layer", type=int, default=134)
    strips.add_argument("--datatype", type=int, default=0)
    strips.add_argument("--width", type=float, default=10.0)
    strips.add_argument("--length", type=float, default=100.0)
    strips.add_argument("--space", type=float, default=3.0)
    wire = faults.add_parser("antenna-wire")
    wire.add_argument("--cells", required=True, help="standard-cell GDS of the kit")
    wire.add_argument("--cell", default="sg13g2_inv_1")
    wire.add_argument("--length", type=float, default=300.0)
    shape = faults.add_parser("base-shape")
    shape.add_argument("--layer", type=int, default=1)
    shape.add_argument("--datatype", type=int, default=0)
    shape.add_argument("--size", type=float, default=1.0)
    moved = faults.add_parser("move-instance")
    moved.add_argument("--name", required=True)
    moved.add_argument("--dx", type=float, default=0.48)
    args = parser.parse_args()

    layout = db.Layout()
    if args.fault == "antenna-wire":
        layout.dbu = 0.001
        top = layout.create_cell("antenna_probe")
    else:
        layout.read(args.gds)
        top = layout.top_cell()
    {"topmetal2-strips": topmetal2_strips, "antenna-wire": antenna_wire, "base-shape": base_shape,
     "move-instance": move_instance}[args.fault](layout, top, args)
    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

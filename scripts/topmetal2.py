#!/usr/bin/env python3

import argparse
import json
import re
import sys

import klayout.db as db


def kit_layers(lyp_path, name):
    """Layer and datatype of every purpose of the named layer, from the kit's layer properties."""
    with open(lyp_path) as lyp_file:
        text = lyp_file.read()
    layers = {}
    for purpose, layer, datatype in re.findall(
            r"<name>%s\.(\w+)</name>\s*<source>(\d+)/(\d+)" % re.escape(name), text):
        layers[purpose] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Shapes on TopMetal2 and their wide-line spacing")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--layer", default="TopMetal2")
    args = parser.parse_args()

    layers = kit_layers(args.lyp, args.layer)
    if "drawing" not in layers:
        print(f"FAIL {args.lyp}: no {args.layer}.drawing layer")
        return 1
    with open(args.rules) as rules_file:
        rules = json.load(rules_file)["drc_rules"]
    space, width, run = rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {args.gds}: {len(tops)} top cells")
        return 1
    top = tops[0]

    # SHAPES
    # Every purpose counts, labels too, through the whole hierarchy.
    total = 0
    for purpose, (layer, datatype) in sorted(layers.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            print(f"  {args.layer}.{purpose} ({layer}/{datatype}): {count} shapes")
        total += count
    print(f"topmetal2_shapes {total}")
    if total == 0:
        return 0

    # SPACING OF WIDE LINES (TM2.bR)
    # The wide part of a line is what survives shrinking by half the width
    # and growing back. A close pair counts where one of its edges runs
    # along a wide part for over the length.
    index = layout.find_layer(*layers["drawing"])
    drawn = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()
    half = round(width / 2 / layout.dbu)
    wide_outline = drawn.sized(-half).sized(half).edges()
    length = round(run / layout.dbu)
    close = drawn.space_check(round(space / layout.dbu), False, db.Metrics.Projection, None, length + 1)
    pairs = [pair for pair in close.each()
             if any((db.Edges([edge]) & wide_outline).length() > length
                    for edge in (pair.first, pair.second))]
    for pair in pairs[:10]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"  under {space} um from a line over {width} um wide along {run} um: {box}")
    print(f"topmetal2_spacing_violations {len(pairs)}")
    print(f"FAIL {args.layer} holds {total} shapes, and the layer belongs to the chip")
    if pairs:
        print(f"FAIL {args.layer} spacing under {space} um (TM2.bR), count {len(pairs)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

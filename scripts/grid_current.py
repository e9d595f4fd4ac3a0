#!/usr/bin/env python3

import argparse
import collections
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--ir", required=True, help="folder of the IR solution (NET.current.csv)")
args = parser.parse_args()

CUT_LAYERS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
}

# KIT LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a metal, per cut on a via.
limits = {}
layer = None
with open(args.tech_lef) as lef_file:
    for line in lef_file:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])

# GRID FROM THE ROUTED DEF
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
vias = {}
for name, cut, rows, columns in re.findall(
        r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE \d+ \d+\s+\+ LAYERS \S+ (\S+) \S+.*?\+ ROWCOL (\d+) (\d+)", text):
    vias[name] = (cut, int(rows) * int(columns))

special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
grids = {}
for block in re.split(r"\n    - ", special)[1:]:
    net = block.split()[0]
    placed = collections.defaultdict(list)
    for x, y, name in re.findall(r"\( (\d+) (\d+) \) (via\S+)", block):
        cut, cuts = vias[name]
        placed[cut].append((int(x) / units, int(y) / units, name, cuts))
    widths = {}
    for layer_name, width, kind in re.findall(r"(Metal\d|TopMetal1) (\d+) \+ SHAPE (FOLLOWPIN|STRIPE|DRCFILL)", block):
        if int(width):
            widths[(layer_name, kind)] = int(width) / units
    stripes = {int(y) / units for y in re.findall(r"Metal5 [1-9]\d* \+ SHAPE STRIPE \( \d+ (\d+) \)", block)}
    # Metal5 stripes that take Via4 arrays from Metal4 pins belong to the SRAM grid.
    sram_rows = {y for x, y, name, cuts in placed["Via4"] if "_440_" not in name}
    grids[net] = (placed, widths, stripes & sram_rows, stripes - sram_rows)


def nearest_via(placed, x, y):
    best = None
    for via in placed:
        distance = abs(via[0] - x) + abs(via[1] - y)
        if best is None or distance < best[0]:
            best = (distance, via)
    return best[1]


# LARGEST BRANCH CURRENT OF EACH ELEMENT
print("%-4s %-24s %8s %10s %10s %10s %7s" % ("net", "element", "branches", "size", "largest_mA", "limit_mA", "share"))
for net, (placed, widths, sram_rows, strap_rows) in grids.items():
    buckets = {cut: collections.defaultdict(list) for cut in placed}
    for cut, entries in placed.items():
        for via in entries:
            buckets[cut][(round(via[0] / 10), round(via[1] / 10))].append(via)
    worst = collections.defaultdict(float)
    branches = collections.Counter()
    with open(f"{args.ir}/{net}.current.csv") as current_file:
        reader = csv.reader(current_file)
        next(reader)
        for lower, x0, y0, upper, x1, y1, current in reader:
            x0, y0, current = float(x0), float(y0), abs(float(current)) * 1000
            if lower == upper == "Metal1":
                element = ("Metal1 rail", "Metal1", widths[("Metal1", "FOLLOWPIN")])
            elif lower == upper == "Metal5" and round(y0, 2) in sram_rows:
                element = ("Metal5 SRAM stripe", "Metal5", widths[("Metal5", "STRIPE")])
            elif lower == upper == "Metal5" and round(y0, 2) in strap_rows:
                element = ("Metal5 strap", "Metal5", widths[("Metal5", "STRIPE")])
            elif lower == upper == "Metal5":
                element = ("Metal5 pad of a stack", "Metal5", widths[("Metal5", "DRCFILL")])
            elif lower == upper == "TopMetal1":
                element = ("TopMetal1 strap", "TopMetal1", widths[("TopMetal1", "STRIPE")])
            elif (lower, upper) in CUT_LAYERS:
                cut = CUT_LAYERS[(lower, upper)]
                key = (round(x0 / 10), round(y0 / 10))
                near = [via for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for via in buckets[cut].get((key[0] + dx, key[1] + dy), [])]
                via = nearest_via(near, x0, y0)
                role = "rail stack" if "_440_" in via[2] else "on Metal5" if cut == "TopVia1" else "SRAM pin"
                element = (f"{cut} array, {role}", cut, via[3])
            else:
                # Shapes that the DEF gives no width for, such as the SRAMs' own pins.
                element = (f"{lower} to {upper}", lower, None)
            worst[element] = max(worst[element], current)
            branches[element] += 1
    for element in sorted(worst, key=str):
        name, layer_name, size = element
        if size is None:
            print("%-4s %-24s %8d %10s %10.4f %10s %7s" % (net, name, branches[element], "", worst[element], "", ""))
            continue
        limit = limits[layer_name] * size
        unit = "cuts" if "Via" in layer_name else "um"
        print("%-4s %-24s %8d %5g %-4s %10.4f %10.3f %6.1f%%"
              % (net, name, branches[element], size, unit, worst[element], limit, 100 * worst[element] / limit))

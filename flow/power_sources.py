"""Print the [power] table of the sign-off configuration from a routed DEF.

The chip feeds the block from horizontal TopMetal2 straps, VDD and VSS in
turn, that cross the block's upright TopMetal1 straps. Each crossing of a
TopMetal2 strap with a TopMetal1 strap of the same net is a feed point.
"""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, default=100.0, help="TopMetal2 pitch of one rail, um")
parser.add_argument("--first", type=float, default=50.0, help="y of the first VDD strap, um")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

# UPRIGHT TOPMETAL1 STRAPS
# Only straps that span most of the core count; short pieces beside the
# SRAMs are left out.
straps = {}
for block in re.split(r"\n    - ", special)[1:]:
    net = block.split()[0]
    spans = {}
    for match in re.finditer(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        x1, y1, x2, y2 = (int(value) / units for value in match.groups())
        if x1 == x2:
            low, high = spans.get(x1, (y1, y2))
            spans[x1] = (min(low, y1), max(high, y2))
    longest = max(high - low for low, high in spans.values())
    straps[net] = {x: span for x, span in spans.items() if span[1] - span[0] > 0.8 * longest}

# FEED POINTS
offsets = {"VDD": 0.0, "VSS": args.pitch / 2}
print("[power]")
for net in ("VDD", "VSS"):
    low = min(span[0] for span in straps[net].values())
    high = max(span[1] for span in straps[net].values())
    rows = []
    y = args.first + offsets[net]
    while y <= high:
        if y >= low:
            rows.append(y)
        y += args.pitch
    print(f"sources.{net} = [")
    for y in rows:
        points = ", ".join(f'["TopMetal1", {x:.2f}, {y:.2f}]' for x in sorted(straps[net]))
        print(f"  {points},")
    print("]")

#!/usr/bin/env python3

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Ratio property of each cumulative rule, by the layer in its name
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_name(category):
    match = re.fullmatch(r"Ant\.[be]_(\w+)", category)
    if match:
        return METAL_RATIOS[match.group(1)]
    match = re.fullmatch(r"Ant\.[df]_(\w+)", category)
    if match:
        return VIA_RATIOS[match.group(1)]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, default=1.1,
                        help="a marker passes below this multiple of its rule's ratio")
    args = parser.parse_args()

    root = ElementTree.parse(args.report).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        found = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?$", text.strip())
        if name and found:
            limits[name] = float(found.group(1))
    if not limits:
        print(f"FAIL no rule categories in {args.report}")
        return 1

    markers = 0
    failing = 0
    worst = 0.0
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        markers += 1
        values = {}
        for value in item.iter("value"):
            match = re.fullmatch(r"\[#(\w+)\] float: ([-\d.e+]+)", (value.text or "").strip())
            if match:
                values[match.group(1)] = float(match.group(2))
        name = ratio_name(category)
        if name is None:
            print(f"FAIL marker of {category}, a rule without a ratio")
            failing += 1
            continue
        if name not in values or category not in limits:
            print(f"FAIL marker of {category} without its ratio {name}")
            failing += 1
            continue
        ratio = values[name]
        allowed = args.margin * limits[category]
        worst = max(worst, ratio / limits[category])
        if ratio > allowed:
            polygon = next((value.text for value in item.iter("value")
                            if (value.text or "").startswith("polygon")), "")
            print(f"FAIL {category}: ratio {ratio:.1f} over {allowed:.1f} at {polygon}")
            failing += 1

    print(f"strict_antenna_markers {markers}")
    print(f"strict_antenna_failing {failing}")
    print(f"strict_antenna_worst_share {worst:.3f}")
    if failing:
        print(f"FAIL strict antenna: {failing} of {markers} markers over {args.margin} times their rule")
        return 1
    print(f"PASS strict antenna: {markers} markers, none over {args.margin} times its rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())

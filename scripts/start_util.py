#!/usr/bin/env python3

import argparse
import os
import re
import sys


def read_lef(paths):
    """Cell and site sizes in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes.setdefault(name, (float(words[1]), float(words[3])))
                    name = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components.append(words[2])
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of the core")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--reserved-area", type=float, default=0.0,
                        help="cell area in um2 that the outline holds for cells not yet in the DEF")
    parser.add_argument("--report-only", action="store_true",
                        help="give the figure and its distance from the target without judging it")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        print(f"FAIL no DEF at {args.def_file}")
        return 1
    if args.reserved_area < 0:
        print(f"FAIL reserved area {args.reserved_area} um2 is negative")
        return 1
    sizes = read_lef(args.lef)
    units, rows, components = read_def(args.def_file)
    if not rows or not components or units is None:
        print(f"FAIL {args.def_file} has no rows or no components")
        return 1

    # CORE FROM THE ROWS
    # The rows cut around the SRAMs still reach every edge of the core.
    site, _, _, _, _ = rows[0]
    site_height = sizes[site][1]
    core = [min(r[1] for r in rows) / units, min(r[2] for r in rows) / units,
            max(r[1] + r[3] * r[4] for r in rows) / units, max(r[2] for r in rows) / units + site_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # CELLS AND MACROS
    unknown = sorted({m for m in components if m not in sizes})
    if unknown:
        print(f"FAIL no LEF size for {unknown[:5]}")
        return 1
    plain = [m for m in components if re.match(r"sg13g2_df", m)]
    if plain:
        print(f"FAIL {len(plain)} flops not yet swapped for their scan twins")
        return 1
    macros = [m for m in components if not m.startswith("sg13g2_")]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in components
                    if m.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", m))

    utilization = 100.0 * (cell_area + args.reserved_area + macro_area) / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.0f} um2, "
          f"{len(macros)} macros {macro_area:.0f} um2"
          + (f", reserved {args.reserved_area:.0f} um2" if args.reserved_area else ""))
    print(f"start_utilization_pct {utilization:.2f}")
    if args.report_only:
        print(f"starting utilization {utilization:.2f}%, {utilization - args.target:+.2f} points from the "
              f"target of {args.target}% at the RTL freeze, not judged")
        return 0
    if abs(utilization - args.target) > args.tolerance:
        print(f"FAIL starting utilization {utilization:.2f}% is outside "
              f"{args.target - args.tolerance}% to {args.target + args.tolerance}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

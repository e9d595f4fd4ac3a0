#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

LINE_BUFFER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CAL_TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]

# Edge and layer of every port, by name
PIN_SIDES = [
    ("west", "Metal3", ["s_axis_*", "clk_core", "rst_core_n"]),
    ("east", "Metal3", ["m_axis_*"]),
    ("north", "Metal2", ["h*", "clk_fabric", "rst_fabric_n"]),
    ("south", "Metal2", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]

EAST_INSET = 80.0      # line-buffer column to the core's east edge
GCELL = 7.2            # the column's west face snaps down to the routing grid
CHANNELS = (150.0, 170.0, 150.0)  # between the pin edges of each facing pair, from the south
BACK_GAP = 20.0        # between the backs of two pairs
HALO = 10.0            # no standard cell this close to an SRAM
SLACK = 4.0            # rows and sites that the placement snaps to
ASPECT_TOLERANCE = 0.02
UTILIZATION_CEILING = 70.0
CHANNEL_STRAYS = 0.01  # share of other logic that repairs may leave in a channel

# Grid floorplan of the wide-line derivative
WIDE_LINE_BUFFER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
ROW_HEIGHT = 3.78
CORRIDOR_DEPTH = 300.0  # free core in front of every pin edge
SPINE_GAP = 2 * HALO    # at least, between the backs of rows M1 and M2


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "blockages": [], "special_layers": set(), "nets": []}
    section = None
    pin = None
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [(float(x) / units, float(y) / units, int(n) * float(step) / units)
                      for x, y, n, step in rows]
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                design["components"].append({
                    "name": words[1], "master": words[2], "status": match.group(1),
                    "x": float(match.group(2)) / units, "y": float(match.group(3)) / units,
                    "orient": match.group(4)})
            else:
                design["components"].append({"name": words[1], "master": words[2], "status": "UNPLACED"})
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layers": set(), "x": None, "y": None,
                       "use": "POWER" if "POWER" in words else "GROUND" if "GROUND" in words else "SIGNAL"}
                design["pins"][words[1]] = pin
            for layer in re.findall(r"LAYER (\S+)", line):
                pin["layers"].add(layer)
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["x"] = float(match.group(2)) / units
                pin["y"] = float(match.group(3)) / units
        elif section == "BLOCKAGES":
            match = re.search(r"PLACEMENT (\+ SOFT )?.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                design["blockages"].append({
                    "soft": bool(match.group(1)),
                    "box": [float(v) / units for v in match.groups()[1:]]})
        elif section == "NETS":
            if words[0] == "-":
                design["nets"].append([])
            design["nets"][-1].extend(re.findall(r"\( (\S+) \S+ \)", line))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", line):
                design["special_layers"].add(layer)
    return design


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def near(value, target, tolerance=SLACK):
    return abs(value - target) <= tolerance


def check_outline(report, design, sizes, args):
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78]
    design["core"] = core
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.check("outline aspect", abs(ratio - args.width_ratio) <= ASPECT_TOLERANCE * args.width_ratio,
                 f"core {width:.1f} x {height:.1f} um is {ratio:.3f}:1, not {args.width_ratio}:1")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in design["components"] if c["master"] in sizes
               and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100.0 * area / (width * height)
    report.check("utilization", args.utilization - 2.0 <= utilization <= UTILIZATION_CEILING,
                 f"{utilization:.1f}% of the core, expected {args.utilization}% to {UTILIZATION_CEILING}%")
    print(f"     core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%")


def check_macros(report, design, sizes):
    core = design["core"]
    line_buffers = [c for c in design["components"] if c["master"] == LINE_BUFFER]
    tables = [c for c in design["components"] if c["master"] == CAL_TABLE]
    report.check("SRAM count", len(line_buffers) == 7 and len(tables) == 1,
                 f"{len(line_buffers)} line buffers and {len(tables)} calibration SRAMs")
    if len(line_buffers) != 7 or len(tables) != 1:
        return
    for sram in line_buffers + tables:
        report.check(f"{sram['name']} fixed", sram["status"] == "FIXED", sram["status"])

    # East column: three facing pairs, upper R0 (N) over lower MX (FS)
    right = core[2] - EAST_INSET
    column = sorted((c for c in line_buffers if right - GCELL <= macro_box(c, sizes)[2] <= right + 0.01),
                    key=lambda c: c["y"])
    report.check("east column", len(column) == 6,
                 f"{len(column)} line buffers end {EAST_INSET} to {EAST_INSET + GCELL} um inside the east edge")
    if len(column) == 6:
        for pair in range(3):
            lower, upper = column[2 * pair], column[2 * pair + 1]
            gap = upper["y"] - macro_box(lower, sizes)[3]
            report.check(f"pair {pair} orientation", lower["orient"] == "FS" and upper["orient"] == "N",
                         f"lower {lower['orient']}, upper {upper['orient']}")
            report.check(f"pair {pair} channel", near(gap, CHANNELS[pair]), f"{gap:.1f} um")
            if pair > 0:
                back = lower["y"] - macro_box(column[2 * pair - 1], sizes)[3]
                report.check(f"pair {pair} back gap", back >= BACK_GAP - 0.01, f"{back:.1f} um")

    # Seventh line buffer on the south edge, pins facing north
    south = [c for c in line_buffers if c not in column]
    if len(south) == 1:
        report.check("south line buffer", near(south[0]["y"], core[1], 0.01) and south[0]["orient"] == "FS",
                     f"at y {south[0]['y']:.2f} in {south[0]['orient']}")
    table = tables[0]
    box = macro_box(table, sizes)
    report.check("calibration SRAM", near(box[0], core[0], 0.01) and near(box[3], core[3], 0.01)
                 and table["orient"] == "N", f"at {box[0]:.2f} {box[1]:.2f} in {table['orient']}")


def check_keepouts(report, design, sizes):
    boxes = [macro_box(c, sizes) for c in design["components"] if c["master"] in (LINE_BUFFER, CAL_TABLE)]
    inside = []
    channel_cells = []
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    for component in design["components"]:
        if component["master"] in (LINE_BUFFER, CAL_TABLE) or "x" not in component:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        for box in boxes:
            if (cell[0] < box[2] + HALO - 0.01 and box[0] - HALO + 0.01 < cell[2]
                    and cell[1] < box[3] + HALO - 0.01 and box[1] - HALO + 0.01 < cell[3]):
                inside.append(component["name"])
        for box in soft:
            if cell[0] >= box[0] and cell[2] <= box[2] and cell[1] >= box[1] and cell[3] <= box[3]:
                channel_cells.append(component)
    report.check("macro halos", not inside, f"{len(inside)} cells, such as {inside[:3]}")
    report.check("channel blockages", len(soft) == 3, f"{len(soft)} soft placement blockages")
    # Besides registers, ties, buffers and delay cells, a channel holds only
    # the line-buffer unit's own gates and those that share a net with an SRAM
    # pin or with a register of a channel (read half-select, write-data copies,
    # mask decode).
    anchors = {c["name"] for c in design["components"] if c["master"] in (LINE_BUFFER, CAL_TABLE)}
    anchors.update(c["name"] for c in channel_cells if c["master"].startswith("sg13g2_sdfrbp"))
    at_pins = set()
    for net in design["nets"]:
        if anchors.intersection(net):
            at_pins.update(net)
    others = [c["name"] for c in channel_cells
              if not re.match(r"sg13g2_(sdfrbp|buf|inv|dlygate|tie)", c["master"])
              and c["name"] not in at_pins and "line_buffer" not in c["name"]]
    report.check("channel contents", len(others) <= CHANNEL_STRAYS * len(channel_cells),
                 f"{len(others)} of {len(channel_cells)} cells are other logic, such as {others[:3]}")


def pin_edge(sram, sizes):
    """Pin edge of an SRAM as (y, direction into the core), or None when turned."""
    box = macro_box(sram, sizes)
    if sram["orient"] == "N":
        return box[1], -1
    if sram["orient"] == "FS":
        return box[3], 1
    return None


def check_grid_macros(report, design, sizes):
    core = design["core"]
    line_buffers = sorted((c for c in design["components"] if c["master"] == WIDE_LINE_BUFFER),
                          key=lambda c: (c["x"], c["y"]))
    tables = [c for c in design["components"] if c["master"] == CAL_TABLE]
    report.check("SRAM count", len(line_buffers) == 7 and len(tables) == 1,
                 f"{len(line_buffers)} line buffers and {len(tables)} calibration SRAMs")
    if len(line_buffers) != 7 or len(tables) != 1:
        return
    srams = line_buffers + tables
    for sram in srams:
        report.check(f"{sram['name']} fixed", sram["status"] == "FIXED", sram["status"])

    # Every pin edge faces a corridor: the core in front of it is free of
    # other SRAMs and their halos for CORRIDOR_DEPTH.
    boxes = {s["name"]: macro_box(s, sizes) for s in srams}
    for sram in srams:
        box = boxes[sram["name"]]
        edge = pin_edge(sram, sizes)
        if edge is None:
            report.check(f"{sram['name']} pin edge", False, f"orientation {sram['orient']}")
            continue
        y, direction = edge
        front = [box[0], min(y, y + direction * CORRIDOR_DEPTH), box[2], max(y, y + direction * CORRIDOR_DEPTH)]
        blocked = [name for name, other in boxes.items() if name != sram["name"]
                   and front[0] < other[2] + HALO and other[0] - HALO < front[2]
                   and front[1] < other[3] + HALO and other[1] - HALO < front[3]]
        inside = core[1] - 0.01 <= front[1] and front[3] <= core[3] + 0.01
        report.check(f"{sram['name']} pin edge", inside and not blocked,
                     f"{sram['orient']} at y {box[1]:.2f}, the {CORRIDOR_DEPTH:.0f} um in front of its pins "
                     + ("leave the core" if not inside else f"meet {blocked[:2]}"))

    # Two columns at the core's west and east edges, each within a gcell of
    # the edge, with the inner faces on the routing grid
    width = sizes[WIDE_LINE_BUFFER][0]
    west = [c for c in line_buffers if boxes[c["name"]][0] <= core[0] + GCELL]
    east = [c for c in line_buffers if boxes[c["name"]][2] >= core[2] - GCELL]
    report.check("line-buffer columns", len(west) == 3 and len(east) == 4
                 and len({c["x"] for c in west}) == 1 and len({c["x"] for c in east}) == 1,
                 f"{len(west)} at the west edge and {len(east)} at the east edge, expected 3 and 4")
    if len(west) != 3 or len(east) != 4:
        return
    west_face = west[0]["x"] + width
    east_face = east[0]["x"]
    on_grid = [face for face in (west_face, east_face) if abs(face / GCELL - round(face / GCELL)) > 1e-6]
    report.check("column faces on the routing grid", not on_grid, f"faces at {on_grid}")

    # Rows S and N on the core's edges, M1 and M2 back to back in the middle,
    # and corridors of one height within a row
    height = sizes[WIDE_LINE_BUFFER][1]
    west_rows = sorted(c["y"] for c in west)
    east_rows = sorted(c["y"] for c in east)
    south, middle, upper, north = east_rows
    rows_ok = (near(south, core[1], 0.01) and near(north + height, core[3], 0.01)
               and west_rows == [south, middle, north] and upper - middle - height >= SPINE_GAP - 0.01)
    report.check("slot rows", rows_ok, f"west at {west_rows}, east at {east_rows}")
    corridor_a = middle - (south + height)
    corridor_b = north - (upper + height)
    report.check("corridor heights", abs(corridor_a - corridor_b) <= ROW_HEIGHT + 0.01,
                 f"A {corridor_a:.2f} um, B {corridor_b:.2f} um")
    print(f"     corridors A {corridor_a:.2f} and B {corridor_b:.2f} um, centre gap {east_face - west_face:.2f} um")

    # Calibration SRAM at the east and top end of slot M2W
    table = tables[0]
    table_box = boxes[table["name"]]
    report.check("calibration SRAM", table["orient"] == "FS" and near(table_box[2], west_face, 0.01)
                 and near(table_box[3], upper + height, 0.01),
                 f"at {table_box[0]:.2f} {table_box[1]:.2f} in {table['orient']}")
    design["grid"] = {"west_face": west_face, "east_face": east_face,
                      "corridor_a": (south + height, middle), "west_free": (middle + height, north)}


def check_grid_halos(report, design, sizes):
    boxes = [macro_box(c, sizes) for c in design["components"] if c["master"] in (WIDE_LINE_BUFFER, CAL_TABLE)]
    inside = []
    for component in design["components"]:
        if component["master"] in (WIDE_LINE_BUFFER, CAL_TABLE) or "x" not in component:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        for box in boxes:
            if (cell[0] < box[2] + HALO - 0.01 and box[0] - HALO + 0.01 < cell[2]
                    and cell[1] < box[3] + HALO - 0.01 and box[1] - HALO + 0.01 < cell[3]):
                inside.append(component["name"])
    report.check("macro halos", not inside, f"{len(inside)} cells, such as {inside[:3]}")


def check_grid_pins(report, design):
    # Sample stream between M1W and NW, pixel stream at corridor A, register
    # port and test ports over the centre gap
    grid = design.get("grid")
    if grid is None:
        report.check("pin ranges", False, "no grid of SRAMs to hold the pins to")
        return
    ranges = [
        ("west", "y", grid["west_free"], ["s_axis_*", "clk_core", "rst_core_n"]),
        ("east", "y", grid["corridor_a"], ["m_axis_*"]),
        ("north", "x", (grid["west_face"], grid["east_face"]), ["h*", "clk_fabric", "rst_fabric_n"]),
        ("south", "x", (grid["west_face"], grid["east_face"]), ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
    ]
    for side, axis, (low, high), patterns in ranges:
        names = [n for n, p in design["pins"].items()
                 if p["use"] == "SIGNAL" and any(fnmatch.fnmatchcase(n, q) for q in patterns)]
        outside = [n for n in names if not low <= design["pins"][n][axis] <= high]
        report.check(f"{side} pin range", names and not outside,
                     f"{len(outside)} of {len(names)} outside {low:.2f} to {high:.2f} um, such as {outside[:3]}")


def check_pins(report, design):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get)
    for side, layer, patterns in PIN_SIDES:
        names = [n for n in sides if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in names if sides[n] != side or design["pins"][n]["layers"] != {layer}]
        report.check(f"{side} pins", names and not wrong,
                     f"{len(wrong)} of {len(names)} off the {side} edge or not on {layer}, such as {wrong[:3]}")
    placed = [n for n in sides if not any(fnmatch.fnmatchcase(n, p) for _, _, ps in PIN_SIDES for p in ps)]
    report.check("every pin has a side", not placed, f"{placed[:5]}")
    supply = {n: p["layers"] for n, p in design["pins"].items() if p["use"] != "SIGNAL"}
    report.check("supply pins", sorted(supply) == ["VDD", "VSS"]
                 and all(layers == {"TopMetal1"} for layers in supply.values()), f"{supply}")


def check_layers(report, design, args):
    report.check("signal layers", args.max_routing_layer in SIGNAL_LAYERS,
                 f"routing up to {args.max_routing_layer}")
    extra = design["special_layers"] - set(SUPPLY_LAYERS)
    report.check("supply layers", not extra, f"grid on {sorted(extra)}")


def check_chains(report, design, path):
    scan_flops = {c["name"] for c in design["components"] if re.match(r"sg13g2_sdfrbp", c["master"])}
    plain = [c["name"] for c in design["components"] if re.match(r"sg13g2_dfrbp", c["master"])]
    report.check("scan swap", not plain and scan_flops, f"{len(plain)} flops without scan")
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "in": words[4], "out": words[5], "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0])
    report.check("chain count", [c["index"] for c in chains] == list(range(8)), f"{len(chains)} chains")
    if len(chains) != 8:
        return
    for chain in chains:
        k = chain["index"]
        clock = "clk_core" if k < 7 else "clk_fabric"
        report.check(f"chain {k} ports and clock",
                     chain["clock"] == clock and chain["in"] == f"scan_in[{k}]" and chain["out"] == f"scan_out[{k}]"
                     and chain["length"] == len(chain["flops"]), f"{chain['clock']} {chain['in']} {chain['out']}")
        report.check(f"chain {k} end", "first_stage" not in chain["flops"][-1],
                     f"ends on {chain['flops'][-1]}")
    core_lengths = [c["length"] for c in chains[:7]]
    report.check("chain balance", max(core_lengths) - min(core_lengths) <= max(4, 0.01 * max(core_lengths)),
                 f"clk_core chains hold {min(core_lengths)} to {max(core_lengths)} flops")
    stitched = [f.replace("\\", "") for c in chains for f in c["flops"]]
    report.check("every flop on one chain",
                 len(stitched) == len(set(stitched)) and set(stitched) == {f.replace("\\", "") for f in scan_flops},
                 f"{len(stitched)} stitched, {len(set(stitched))} distinct, {len(scan_flops)} scan flops placed")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--width-ratio", type=float, required=True)
    parser.add_argument("--max-routing-layer", required=True)
    parser.add_argument("--floorplan", choices=["column", "grid"], default="column",
                        help="column: the released east column of line buffers; grid: the wide-line derivative")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    report = Report()
    check_outline(report, design, sizes, args)
    if args.floorplan == "grid":
        check_grid_macros(report, design, sizes)
        check_grid_halos(report, design, sizes)
        check_pins(report, design)
        check_grid_pins(report, design)
    else:
        check_macros(report, design, sizes)
        check_keepouts(report, design, sizes)
        check_pins(report, design)
    check_layers(report, design, args)
    check_chains(report, design, args.chains)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

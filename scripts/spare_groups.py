#!/usr/bin/env python3

import argparse
import math
import os
import sys

from spare_plan import distance, read_components, read_pins, read_plan, read_rows, read_sizes, unit_registers

# Cells keep this far from the wires of other nets on Metal1 and Metal2, so
# that the router can reach their pins without moving a wire of release 1.3.
CLEARANCE_UM = 0.3
RAIL_UM = 0.3
BUCKET_UM = 10.0
ROUNDS = 4


def read_budget(path):
    slacks = {}
    with open(path) as budget_file:
        for line in budget_file:
            words = line.split()
            if len(words) == 5 and words[0] != "unit":
                slacks[words[0]] = {"registers": int(words[1]), "worst": float(words[2]),
                                    "p10": float(words[3]), "median": float(words[4])}
    return slacks


def unit_reach(plan, slack):
    reach = plan["reach"]
    legs_ns = slack["p10"] - reach["stages"] * reach["stage_ns"] - reach["margin_ns"]
    length = legs_ns / (2 * reach["leg_ns_per_um"])
    return max(0.0, min(reach["maximum_um"], 10 * math.floor(length / 10)))


def cover(registers, reach):
    # Greedy cover: each group sits at the register that reaches the most
    # registers not yet within reach of a group.
    cells = sorted(registers, key=lambda cell: cell["name"])
    near = []
    for cell in cells:
        near.append({index for index, other in enumerate(cells) if distance(cell, other) <= reach})
    open_cells = set(range(len(cells)))
    centres = []
    while open_cells:
        best = max(range(len(cells)), key=lambda index: (len(near[index] & open_cells), -index))
        centres.append(cells[best])
        open_cells -= near[best]
    return centres


def read_wires(text, units):
    """Boxes of the signal wires and vias on Metal1 and Metal2, by bucket."""
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    buckets = {}

    def add(layer, x1, y1, x2, y2):
        box = (layer, x1 - CLEARANCE_UM, y1 - CLEARANCE_UM, x2 + CLEARANCE_UM, y2 + CLEARANCE_UM)
        for bx in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
            for by in range(int(box[2] // BUCKET_UM), int(box[4] // BUCKET_UM) + 1):
                buckets.setdefault((bx, by), []).append(box)

    for line in section.split("\n"):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] not in ("+", "NEW"):
            continue
        if words[0] == "+":
            if words[1] != "ROUTED":
                continue
            words = words[1:]
        layer = words[1]
        points = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                index = words.index(")", index) + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) / units for value in words[index + 2:index + 6])
                if layer in ("Metal1", "Metal2"):
                    add(layer, points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2)
                index += 7
            elif word.startswith("Via1") or word.startswith("Via2"):
                x, y = points[-1]
                for via_layer in (("Metal1", "Metal2") if word.startswith("Via1") else ("Metal2",)):
                    add(via_layer, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
                index += 1
            else:
                index += 1
        if layer in ("Metal1", "Metal2"):
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                add(layer, min(x1, x2) - 0.1, min(y1, y2) - 0.1, max(x1, x2) + 0.1, max(y1, y2) + 0.1)
    return buckets


def blocked(buckets, x1, y1, x2, y2, pins, flipped):
    # Metal1 must be clear over the whole cell between its rails, Metal2
    # over each signal pin, where the router drops its via.
    height = y2 - y1
    pin_boxes = []
    for p1, q1, p2, q2 in pins:
        if flipped:
            q1, q2 = height - q2, height - q1
        pin_boxes.append((x1 + p1, y1 + q1, x1 + p2, y1 + q2))
    for bx in range(int(x1 // BUCKET_UM), int(x2 // BUCKET_UM) + 1):
        for by in range(int(y1 // BUCKET_UM), int(y2 // BUCKET_UM) + 1):
            for layer, a1, b1, a2, b2 in buckets.get((bx, by), ()):
                if layer == "Metal1":
                    if a1 < x2 and a2 > x1 and b1 < y2 - RAIL_UM and b2 > y1 + RAIL_UM:
                        return True
                    continue
                for p1, q1, p2, q2 in pin_boxes:
                    if a1 < p2 and a2 > p1 and b1 < q2 and b2 > q1:
                        return True
    return False


def filler_runs(cells, rows):
    """Free stretches of each row: runs of abutting filler cells."""
    by_row = {}
    for cell in cells:
        if cell["master"].startswith("sg13g2_fill_"):
            by_row.setdefault(round(cell["y"], 3), []).append(cell)
    runs = []
    seen = set()
    for row in rows:
        # Rows split by a macro share their y, and the fillers of both halves.
        if round(row["y"], 3) in seen:
            continue
        seen.add(round(row["y"], 3))
        fillers = sorted(by_row.get(round(row["y"], 3), []), key=lambda cell: cell["x"])
        start = end = None
        for cell in fillers:
            width = int(cell["master"].rsplit("_", 1)[1]) * row["step"]
            if start is not None and abs(cell["x"] - end) < 1e-6:
                end = cell["x"] + width
                continue
            if start is not None:
                runs.append([row, start, end])
            start, end = cell["x"], cell["x"] + width
        if start is not None:
            runs.append([row, start, end])
    return runs


def place_group(name, centre, cells, runs, buckets, sizes, pins, reach):
    # Each cell takes the free site nearest the group's register, clear of
    # the wires of release 1.3; the run it lands in is split around it.
    placed = []
    for cell_name, master in cells:
        width, height = sizes[master]
        best = None
        for run in runs:
            row, start, end = run
            if abs(row["y"] - centre["y"]) > reach or end - start < width - 1e-6:
                continue
            step = row["step"]
            first = start
            target = centre["x"] - width / 2
            sites = int(round((end - start - width) / step)) + 1
            offsets = sorted(range(sites), key=lambda site: abs(first + site * step - target))
            for site in offsets:
                x = first + site * step
                cost = abs(x + width / 2 - centre["x"]) + abs(row["y"] + height / 2 - centre["y"])
                if best is not None and cost >= best[0]:
                    break
                if not blocked(buckets, x, row["y"], x + width, row["y"] + height, pins[master], row["orient"] == "FS"):
                    best = (cost, run, x)
                    break
        if best is None:
            raise RuntimeError(f"group {name}: no free site for {cell_name}")
        cost, run, x = best
        row, start, end = run
        runs.remove(run)
        if x - start > 1e-6:
            runs.append([row, start, x])
        if end - (x + width) > 1e-6:
            runs.append([row, x + width, end])
        placed.append((cell_name, master, x, row["y"], row["orient"], cost))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Spare groups beside each unit's registers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    # A layout without an earlier release under it can let the router move
    # its Metal2 wires off a spare's pins (SPARE_LAYERS=Metal1).
    parser.add_argument("--layers", nargs="+", default=os.environ.get("SPARE_LAYERS", "Metal1 Metal2").split())
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    slacks = read_budget(args.budget)
    cells, text, units = read_components(args.def_file)
    registers = unit_registers(cells, plan["units"])
    sizes = read_sizes(args.lef)
    pins = read_pins(args.lef, {kind["master"] for kind in plan["kinds"]})
    runs = filler_runs(cells, read_rows(text, units))
    buckets = {key: [box for box in boxes if box[0] in args.layers]
               for key, boxes in read_wires(text, units).items()}
    farthest = 0.0
    places = {}
    lines = []
    for unit in plan["units"]:
        if unit not in slacks or not registers[unit]:
            print(f"FAIL spare groups: no slack or no registers for unit {unit}")
            sys.exit(1)
        reach = unit_reach(plan, slacks[unit])
        if reach <= 0:
            print(f"FAIL spare groups: unit {unit} leaves no slack for a fix")
            sys.exit(1)
        lines.append(f"reach {unit} {reach:.0f} {slacks[unit]['p10']:.3f}")
        mix = plan["mixes"][unit]
        required = [kind["kind"] for kind in plan["kinds"] if kind[mix] > 0 and not kind["kind"].startswith("tie")]
        centred = []
        for register in registers[unit]:
            width, height = sizes[register["master"]]
            centred.append(dict(register, x=register["x"] + width / 2, y=register["y"] + height / 2))
        # Groups go where the registers are, and then wherever a register
        # still has no spare of a kind within reach once the cells have
        # found free sites.
        waiting = centred
        index = 0
        for _ in range(ROUNDS):
            if not waiting:
                break
            for centre in cover(waiting, reach):
                group = f"{unit}{index}"
                index += 1
                lines.append(f"group {group} {unit} {mix} {centre['x']:.3f} {centre['y']:.3f} {centre['name']}")
                members = []
                for kind in sorted(plan["kinds"], key=lambda kind: kind["kind"] != "tielo"):
                    members += [(f"spare_{group}_{kind['kind']}_{number}", kind["master"], kind["kind"])
                                for number in range(kind[mix])]
                for cell_name, master, x, y, orient, cost in place_group(
                        group, centre, [member[:2] for member in members], runs, buckets, sizes, pins, reach):
                    lines.append(f"cell {cell_name} {master} {x:.3f} {y:.3f} {orient}")
                    kind = next(member[2] for member in members if member[0] == cell_name)
                    width, height = sizes[master]
                    places.setdefault(kind, []).append((x + width / 2, y + height / 2))
                    farthest = max(farthest, cost)
            waiting = [register for register in centred
                       if any(min((abs(register["x"] - px) + abs(register["y"] - py)
                                   for px, py in places.get(kind, [])), default=float("inf")) > reach
                              for kind in required)]
        if waiting:
            print(f"FAIL spare groups: {len(waiting)} registers of unit {unit} out of reach after {ROUNDS} rounds")
            sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    groups = sum(1 for line in lines if line.startswith("group"))
    for line in lines:
        if line.startswith("reach"):
            words = line.split()
            count = sum(1 for other in lines if other.split()[:3:2] == ["group", words[1]])
            print(f"{words[1]:10s} reach {words[2]:>4s} um  p10 slack {words[3]} ns  groups {count}")
    print(f"groups: {groups}, farthest cell from its group's register {farthest:.1f} um")


if __name__ == "__main__":
    main()

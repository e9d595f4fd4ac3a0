#!/usr/bin/env python3

import argparse
import re
import sys

from spare_plan import read_components, read_plan, read_sizes, unit_registers
from start_util import read_def as read_start_def
from start_util import read_lef as read_start_lef

SPARE = re.compile(r"^spare_([a-z]+\d+)_([a-z0-9]+)_(\d+)$")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def read_groups(path):
    groups = {}
    reach = {}
    with open(path) as groups_file:
        for line in groups_file:
            words = line.split()
            if words and words[0] == "group":
                groups[words[1]] = {"unit": words[2], "mix": words[3]}
            elif words and words[0] == "reach":
                reach[words[1]] = float(words[2])
    return groups, reach


def read_connections(text):
    """Pins of each net, and the net of each pin, from the DEF's NETS."""
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    pin_net = {}
    for block in section.split("\n    - ")[1:]:
        head = block.split("+")[0].split(";")[0]
        name = head.split()[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return nets, pin_net


def read_directions(lef_paths, masters):
    directions = {}
    for path in lef_paths:
        with open(path) as lef_file:
            text = lef_file.read()
        for master in masters:
            match = re.search(r"^MACRO %s\n(.*?)^END %s" % (master, master), text, re.S | re.M)
            if not match:
                continue
            for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", match.group(1), re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", body):
                    continue
                direction = re.search(r"DIRECTION (\w+)", body).group(1)
                directions.setdefault(master, {})[name] = direction
    return directions


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the final layout against the plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the layout")
    parser.add_argument("--start-def", required=True, help="the frozen design after scan swap")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    groups, reach = read_groups(args.groups)
    cells, text, _ = read_components(args.def_file)
    sizes = read_sizes(args.lef)
    masters = {kind["kind"]: kind["master"] for kind in plan["kinds"]}
    directions = read_directions(args.lef, set(masters.values()))
    nets, pin_net = read_connections(text)
    failures = 0

    # INVENTORY
    spares = [cell for cell in cells if cell["name"].startswith("spare_")]
    found = {}
    for cell in spares:
        match = SPARE.match(cell["name"])
        if not match or match.group(1) not in groups or masters.get(match.group(2)) != cell["master"]:
            print(f"FAIL spare inventory: {cell['name']} ({cell['master']}) is not in the plan")
            failures += 1
            continue
        found.setdefault((match.group(1), match.group(2)), []).append(cell)
    by_unit = {}
    for group, entry in groups.items():
        for kind in plan["kinds"]:
            expected = kind[entry["mix"]]
            count = len(found.get((group, kind["kind"]), []))
            if count != expected:
                print(f"FAIL spare inventory: group {group} has {count} {kind['kind']}, the plan {expected}")
                failures += 1
            unit_counts = by_unit.setdefault(entry["unit"], {"groups": 0})
            unit_counts[kind["kind"]] = unit_counts.get(kind["kind"], 0) + count
        by_unit[entry["unit"]]["groups"] += 1
    kinds = [kind["kind"] for kind in plan["kinds"]]
    print(f"{'unit':10s} {'groups':>6s} " + " ".join(f"{kind:>5s}" for kind in kinds))
    for unit, counts in by_unit.items():
        print(f"{unit:10s} {counts['groups']:6d} " + " ".join(f"{counts.get(kind, 0):5d}" for kind in kinds))
    totals = {kind: sum(counts.get(kind, 0) for counts in by_unit.values()) for kind in kinds}
    print(f"{'total':10s} {len(groups):6d} " + " ".join(f"{totals[kind]:5d}" for kind in kinds))
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in spares)
    standard = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells
                   if cell["master"].startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", cell["master"])
                   and not cell["name"].startswith("spare_"))
    print(f"spare cells {len(spares)}, {area:.0f} um2, {100 * area / standard:.2f}% of the {standard:.0f} um2 "
          f"of standard cells")

    # STARTING UTILIZATION
    start_sizes = read_start_lef(args.lef)
    units, rows, components = read_start_def(args.start_def)
    site_height = start_sizes[rows[0][0]][1]
    core_area = ((max(r[1] + r[3] * r[4] for r in rows) - min(r[1] for r in rows)) / units) * \
        ((max(r[2] for r in rows) - min(r[2] for r in rows)) / units + site_height)
    start_area = sum(start_sizes[m][0] * start_sizes[m][1] for m in components
                     if not re.match(r"sg13g2_(fill|decap)", m))
    print(f"starting utilization {100 * start_area / core_area:.2f}% frozen, "
          f"{100 * (start_area + area) / core_area:.2f}% with the spares, not judged")

    # REACH
    # Every register of a unit has a spare of each kind of its mix within
    # the unit's reach, centre to centre; a neighbouring unit's group counts.
    centres = {}
    for cell in spares:
        match = SPARE.match(cell["name"])
        if match:
            width, height = sizes[cell["master"]]
            centres.setdefault(match.group(2), []).append((cell["x"] + width / 2, cell["y"] + height / 2))
    registers = unit_registers(cells, plan["units"])
    for unit, unit_cells in registers.items():
        if unit not in reach:
            print(f"FAIL spare reach: no reach for unit {unit}")
            failures += 1
            continue
        mix = plan["mixes"][unit]
        worst = 0.0
        worst_kind = None
        for kind in plan["kinds"]:
            if kind[mix] == 0 or kind["kind"] in ("tielo", "tiehi"):
                continue
            places = centres.get(kind["kind"], [])
            for register in unit_cells:
                width, height = sizes[register["master"]]
                x = register["x"] + width / 2
                y = register["y"] + height / 2
                nearest = min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))
                if nearest > worst:
                    worst, worst_kind = nearest, kind["kind"]
                if nearest > reach[unit]:
                    print(f"FAIL spare reach: {register['name']} of {unit} is {nearest:.0f} um from a "
                          f"{kind['kind']}, over {reach[unit]:.0f} um")
                    failures += 1
                    break
        print(f"reach {unit:10s} {len(unit_cells):5d} registers, farthest spare {worst:5.0f} um "
              f"({worst_kind}), reach {reach[unit]:.0f} um")

    # TIES
    # Each spare input is on its group's tie net, and a tie net holds only
    # spare pins and one tie output, so no spare is on a clock, reset or
    # scan net. Outputs stay open.
    tie_pins = 0
    for cell in spares:
        match = SPARE.match(cell["name"])
        if not match:
            continue
        for pin, direction in directions.get(cell["master"], {}).items():
            net = pin_net.get((cell["name"], pin))
            if direction == "OUTPUT" and cell["master"] not in TIES:
                if net is not None:
                    print(f"FAIL spare ties: output {cell['name']}/{pin} is on net {net}")
                    failures += 1
                continue
            if direction != "INPUT":
                continue
            if net is None:
                print(f"FAIL spare ties: input {cell['name']}/{pin} is open")
                failures += 1
                continue
            owners = [(inst, name) for inst, name in nets[net]]
            drivers = [inst for inst, name in owners if inst.startswith(f"spare_{match.group(1)}_tie")]
            strangers = [f"{inst}/{name}" for inst, name in owners if not inst.startswith("spare_")]
            if len(drivers) != 1 or strangers:
                print(f"FAIL spare ties: input {cell['name']}/{pin} is on net {net} "
                      f"with {len(drivers)} tie cells and {strangers[:3]}")
                failures += 1
                continue
            tie_pins += 1
    print(f"spare inputs tied {tie_pins}")

    # SCAN CHAINS
    with open(args.chains) as chains_file:
        chained = [line.strip().replace("\\", "") for line in chains_file if line.startswith("  ")]
    in_chain = [name for name in chained if name.startswith("spare_")]
    for name in in_chain:
        print(f"FAIL spare chains: {name} is in a scan chain")
        failures += 1
    print(f"scan chains hold {len(chained)} flops, {len(in_chain)} spares")

    if failures:
        print(f"FAIL spare cells: {failures} faults")
        return 1
    print("PASS spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

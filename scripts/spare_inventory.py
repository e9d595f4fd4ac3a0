#!/usr/bin/env python3

import argparse
import sys

from spare_check import SPARE, TIES, read_connections, read_directions, read_groups
from spare_plan import read_components, read_plan


def read_sites(path):
    sites = {}
    with open(path) as groups_file:
        for line in groups_file:
            words = line.split()
            if words and words[0] == "cell":
                sites[words[1]] = {"master": words[2], "x": float(words[3]), "y": float(words[4]),
                                   "orient": words[5]}
    return sites


def read_layout(path):
    cells, text, _ = read_components(path)
    nets, pin_net = read_connections(text)
    return {cell["name"]: cell for cell in cells}, nets, pin_net


def table_rows(label, unit, plan, used, kinds):
    rows = []
    for count, numbers in (("plan", plan), ("used", used),
                           ("left", {kind: plan.get(kind, 0) - used.get(kind, 0) for kind in kinds})):
        values = [numbers.get(kind, 0) for kind in kinds]
        rows.append(f"{label:10s} {unit:10s} {count:5s} " + " ".join(f"{value:5d}" for value in values)
                    + f" {sum(values):6d}")
        label = unit = ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Spare cells that a metal fix used and left, by group")
    parser.add_argument("--def", dest="def_file", required=True, help="the fixed layout")
    parser.add_argument("--release-def", required=True, help="the layout with the spares before the fix")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expected", help="cells that the fix is expected to use, one a line")
    parser.add_argument("--out", help="file for the inventory table")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        groups, _ = read_groups(args.groups)
        sites = read_sites(args.groups)
        before, _, before_pin_net = read_layout(args.release_def)
        after, after_nets, after_pin_net = read_layout(args.def_file)
        expected = None
        if args.expected:
            with open(args.expected) as expected_file:
                expected = {line.split("#")[0].strip() for line in expected_file} - {""}
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL spare inventory: input can't be read: {error}")
        return 1
    kinds = [kind["kind"] for kind in plan["kinds"]]
    masters = {kind["kind"]: kind["master"] for kind in plan["kinds"]}
    if not groups or not sites:
        print(f"FAIL spare inventory: {args.groups} lists no groups or cells")
        return 1
    all_masters = {cell["master"] for cell in after.values()}
    directions = read_directions(args.lef, all_masters)
    failures = []

    # SPARES OF THE RELEASE
    spares = {name: cell for name, cell in before.items() if name.startswith("spare_")}
    for name, site in sites.items():
        cell = spares.get(name)
        if cell is None or cell["master"] != site["master"] or \
                (round(cell["x"], 3), round(cell["y"], 3)) != (site["x"], site["y"]):
            failures.append(f"spare place: {name} of the groups file is not in {args.release_def} as planned")
    for name in spares:
        if name not in sites:
            failures.append(f"spare place: {name} of {args.release_def} is not in the groups file")
    planned = {}
    for name in sites:
        match = SPARE.match(name)
        if not match or match.group(1) not in groups or match.group(2) not in masters:
            failures.append(f"spare place: {name} names no group and kind of the plan")
            continue
        planned.setdefault(match.group(1), {}).setdefault(match.group(2), 0)
        planned[match.group(1)][match.group(2)] += 1
    for group, entry in groups.items():
        for kind in plan["kinds"]:
            count = planned.get(group, {}).get(kind["kind"], 0)
            if count != kind[entry["mix"]]:
                failures.append(f"spare place: group {group} has {count} {kind['kind']}, the plan "
                                f"{kind[entry['mix']]}")

    # SAME MASTER AND PLACE
    for name, cell in sorted(spares.items()):
        fixed = after.get(name)
        if fixed is None:
            failures.append(f"spare place: {name} is missing")
        elif (fixed["master"], fixed["x"], fixed["y"], fixed["orient"]) != \
                (cell["master"], cell["x"], cell["y"], cell["orient"]):
            failures.append(f"spare place: {name} was {cell['master']} at {cell['x']:.3f} {cell['y']:.3f} "
                            f"{cell['orient']}, is {fixed['master']} at {fixed['x']:.3f} {fixed['y']:.3f} "
                            f"{fixed['orient']}")
    for name in sorted(after):
        if name.startswith("spare_") and name not in spares:
            failures.append(f"spare place: {name} is new")

    # USE
    # A tie cell counts as used only when its output moves to another net.
    # A fix may tap a low tie net for a constant, and those loads are listed
    # below instead.
    used = set()
    for name in sorted(spares):
        if name not in after:
            continue
        match = SPARE.match(name)
        if not match:
            continue
        group = match.group(1)
        low = f"spare_{group}_low"
        master = spares[name]["master"]
        pins = directions.get(master)
        if not pins:
            failures.append(f"spare use: no pins of {master} in the LEF")
            continue
        outputs = {pin: after_pin_net.get((name, pin)) for pin, way in pins.items() if way == "OUTPUT"}
        inputs = {pin: after_pin_net.get((name, pin)) for pin, way in pins.items() if way == "INPUT"}
        if master in TIES:
            if any(net != before_pin_net.get((name, pin)) for pin, net in outputs.items()):
                used.add(name)
            continue

        high = after_pin_net.get((f"spare_{group}_tiehi_0", "L_HI"))
        tied = all(net in (low, high) and net is not None for net in inputs.values())
        driving = any(net is not None for net in outputs.values())
        for pin, net in inputs.items():
            if net is None:
                failures.append(f"spare use: input {name}/{pin} is open")
        if driving or not tied:
            used.add(name)
            if not driving:
                moved = [f"{pin} on {net}" if net else f"{pin} open" for pin, net in inputs.items()
                         if net is None or net not in (low, high)]
                failures.append(f"spare use: {name} has {', '.join(moved)} but its output is open")
            continue

        # An unused spare keeps release 1.4's ties.
        for pin, net in inputs.items():
            if net != low or before_pin_net.get((name, pin)) != low:
                failures.append(f"spare ties: unused {name}/{pin} is on {net}, not {low}")

    # LOW TIE NETS
    taps = {}
    for group in groups:
        low = f"spare_{group}_low"
        tie = f"spare_{group}_tielo_0"
        if low not in after_nets:
            failures.append(f"spare ties: net {low} is missing")
            continue
        if (tie, "L_LO") not in after_nets[low]:
            failures.append(f"spare ties: net {low} lost {tie}")
        for instance, pin in after_nets[low]:
            way = directions.get(after.get(instance, {}).get("master"), {}).get(pin)
            if (instance, pin) == (tie, "L_LO"):
                continue
            if way != "INPUT":
                failures.append(f"spare ties: {instance}/{pin} ({way or 'unknown'}) is on {low}")
            elif not instance.startswith(f"spare_{group}_"):
                taps.setdefault(low, []).append(f"{instance}/{pin}")

    # INVENTORY
    rows = [f"{'group':10s} {'unit':10s} {'count':5s} " + " ".join(f"{kind[:5]:>5s}" for kind in kinds)
            + f" {'total':>6s}"]
    used_counts = {}
    for name in used:
        match = SPARE.match(name)
        counts = used_counts.setdefault(match.group(1), {})
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    unit_plan = {}
    unit_used = {}
    for group, entry in groups.items():
        rows += table_rows(group, entry["unit"], planned.get(group, {}), used_counts.get(group, {}), kinds)
        for kind in kinds:
            unit_plan.setdefault(entry["unit"], {}).setdefault(kind, 0)
            unit_used.setdefault(entry["unit"], {}).setdefault(kind, 0)
            unit_plan[entry["unit"]][kind] += planned.get(group, {}).get(kind, 0)
            unit_used[entry["unit"]][kind] += used_counts.get(group, {}).get(kind, 0)
    rows.append("")
    for unit in unit_plan:
        rows += table_rows("unit", unit, unit_plan[unit], unit_used[unit], kinds)
    total_plan = {kind: sum(counts[kind] for counts in unit_plan.values()) for kind in kinds}
    total_used = {kind: sum(counts[kind] for counts in unit_used.values()) for kind in kinds}
    rows.append("")
    rows += table_rows("total", f"{len(groups)} groups", total_plan, total_used, kinds)
    print("\n".join(rows))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(rows) + "\n")

    print()
    for name in sorted(used):
        nets = [f"{pin} {after_pin_net[(name, pin)]}" for pin, way in directions[spares[name]["master"]].items()
                if way == "OUTPUT" and (name, pin) in after_pin_net]
        print(f"used {name:28s} {spares[name]['master']:18s} {', '.join(nets)}")
    for net, loads in sorted(taps.items()):
        print(f"tie {net} also holds {len(loads)} loads outside its group: {' '.join(loads[:6])}")

    # EXPECTED USE
    if expected is not None:
        if not expected:
            failures.append(f"expected use: {args.expected} names no cell")
        for name in sorted(expected - set(spares)):
            failures.append(f"expected use: {name} is not a spare of {args.release_def}")
        for name in sorted((expected & set(spares)) - used):
            failures.append(f"expected use: {name} is not used")
        for name in sorted(used - expected):
            failures.append(f"expected use: {name} is used and not listed")

    for failure in failures:
        print(f"FAIL {failure}")
    total = sum(total_plan.values())
    if failures:
        print(f"FAIL spare inventory: {len(failures)} faults")
        return 1
    print(f"PASS spare inventory: {len(used)} of {total} spares used, {total - len(used)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())

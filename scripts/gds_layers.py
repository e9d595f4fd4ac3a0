#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    """Name of every layer and datatype in the kit's layer properties (Metal1.pin for 8/2)."""
    with open(path) as lyp_file:
        text = lyp_file.read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, f"{path} can't be read: {str(error).splitlines()[0]}"
    top = layout.cell(top_name)
    if top is None:
        return None, f"{path} has no cell {top_name}"
    if top.child_instances() == 0 and all(top.shapes(index).is_empty() for index in layout.layer_indexes()):
        return None, f"{path}: cell {top_name} is empty"
    return layout, None


def shape_key(shape):
    # Net names ride on the shapes as properties and are left out, because
    # they are not mask data.
    if shape.is_box():
        return ("box", str(shape.box))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    if shape.is_text():
        return ("text", str(shape.text))
    return ("other", str(shape))


def cell_contents(layout, cell):
    """Shapes by layer and instances of one cell, each as a count of equal objects."""
    shapes = {}
    for index in layout.layer_indexes():
        container = cell.shapes(index)
        if container.is_empty():
            continue
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = Counter(shape_key(shape) for shape in container.each())
    instances = Counter()
    names = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell_name(array.cell_index), str(instance.dcplx_trans), str(array.a), str(array.b),
               array.na, array.nb)
        instances[key] += 1
        if instance.prop_id:
            names.setdefault(key, []).append(str(dict(layout.properties(instance.prop_id)).get(1, "")))
    return shapes, instances, names


def tree_shapes(layout, cell_index, memo):
    """Shapes by layer of a cell and everything under it, flattened."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] += size
    for instance in cell.each_inst():
        array = instance.cell_inst
        copies = max(array.na, 1) * max(array.nb, 1)
        for key, size in tree_shapes(layout, array.cell_index, memo).items():
            counts[key] += size * copies
    memo[cell_index] = counts
    return counts


def main():
    parser = argparse.ArgumentParser(description="Layers and instances that differ between two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="sagaing_pre")
    parser.add_argument("--layer-table", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may differ, by name (Metal1)")
    parser.add_argument("--table", help="file for the table of layers that differ")
    args = parser.parse_args()

    try:
        names = layer_names(args.layer_table)
    except OSError as error:
        print(f"FAIL gds layers: {error}")
        return 1
    known = {name.split(".")[0] for name in names.values()}
    unknown = [name for name in args.allow if name not in known]
    if not names or unknown:
        print(f"FAIL gds layers: {args.layer_table} names no layer {' '.join(unknown)}")
        return 1
    allowed = set(args.allow)

    layouts = []
    for path in (args.before, args.after):
        layout, error = read_layout(path, args.top)
        if error:
            print(f"FAIL gds layers: {error}")
            return 1
        layouts.append(layout)
    failures = []

    # LAYERS
    totals = [Counter(), Counter()]
    for side, layout in enumerate(layouts):
        for cell in layout.each_cell():
            for index in layout.layer_indexes():
                size = cell.shapes(index).size()
                if size:
                    info = layout.get_info(index)
                    totals[side][(info.layer, info.datatype)] += size
    layers = sorted(set(totals[0]) | set(totals[1]))
    for layer in layers:
        if layer not in names:
            failures.append(f"layer {layer[0]}/{layer[1]} is not in {args.layer_table}")

    def allowed_layer(layer):
        return layer in names and names[layer].split(".")[0] in allowed

    # CELLS
    # Cells are matched by name, the top cell among them. A cell in one file
    # only counts all its shapes and instances as added or removed.
    added = Counter()
    removed = Counter()
    via_added = Counter()
    via_removed = Counter()
    changed_instances = []
    memos = ({}, {})
    cell_names = sorted({cell.name for layout in layouts for cell in layout.each_cell()})
    for name in cell_names:
        contents = []
        for layout in layouts:
            cell = layout.cell(name)
            contents.append(cell_contents(layout, cell) if cell else ({}, Counter(), {}))
        (shapes_before, instances_before, names_before), (shapes_after, instances_after, names_after) = contents
        for layer in set(shapes_before) | set(shapes_after):
            old = shapes_before.get(layer, Counter())
            new = shapes_after.get(layer, Counter())
            added[layer] += sum((new - old).values())
            removed[layer] += sum((old - new).values())

        # INSTANCES
        # An instance of a cell whose whole tree lies on allowed layers is a
        # via of the router, so its shapes count on their layers. Any other
        # instance that differs fails.
        for side, difference, via_counts, instance_names in (
                (0, instances_before - instances_after, via_removed, names_before),
                (1, instances_after - instances_before, via_added, names_after)):
            layout = layouts[side]
            for key, count in difference.items():
                child = layout.cell(key[0]).cell_index()
                shapes = tree_shapes(layout, child, memos[side])
                copies = max(key[4], 1) * max(key[5], 1)
                if shapes and all(allowed_layer(layer) for layer in shapes):
                    for layer, size in shapes.items():
                        via_counts[layer] += size * copies * count
                    continue
                label = ", ".join(instance_names.get(key, [])[:3])
                label = f"{label} of {key[0]}" if label else key[0]
                changed_instances.append(f"instance {label} ({key[1]}) in {name} "
                                         f"{'added' if side else 'removed'} x{count}")

    # REPORT
    print(f"{'layer':8s} {'name':20s} {'before':>9s} {'after':>9s}  result")
    differing = []
    for layer in layers:
        name = names.get(layer, "unknown")
        changes = (added[layer], removed[layer], via_added[layer], via_removed[layer])
        if not any(changes):
            result = "same"
        elif allowed_layer(layer):
            result = "differs, allowed"
            differing.append((layer, name, changes, "yes"))
        else:
            result = "differs"
            differing.append((layer, name, changes, "no"))
            failures.append(f"layer {layer[0]}/{layer[1]} ({name}) differs: {changes[0]} shapes added, "
                            f"{changes[1]} removed, {changes[2]} added and {changes[3]} removed in via instances")
        print(f"{layer[0]:>3d}/{layer[1]:<4d} {name:20s} {totals[0][layer]:9d} {totals[1][layer]:9d}  {result}")

    rows = [f"{'layer':8s} {'name':20s} {'added':>7s} {'removed':>7s} {'via added':>9s} {'via removed':>11s}  "
            f"allowed"]
    for layer, name, changes, verdict in differing:
        rows.append(f"{layer[0]:>3d}/{layer[1]:<4d} {name:20s} {changes[0]:7d} {changes[1]:7d} {changes[2]:9d} "
                    f"{changes[3]:11d}  {verdict}")
    rows.append(f"instances of other cells added or removed: {len(changed_instances)}")
    print()
    print("\n".join(rows))
    if args.table:
        with open(args.table, "w") as table:
            table.write("\n".join(rows) + "\n")

    failures += changed_instances
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL gds layers: {len(failures)} faults, allowed to differ: {' '.join(args.allow)}")
        return 1
    print(f"PASS gds layers: {len(differing)} layers differ, all allowed ({' '.join(args.allow)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
import tomllib

from check_floorplan import PIN_SIDES, Report

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_rtl_ports(design_path):
    # ANSI port list of the top module, with numeric ranges only
    with open(design_path) as design_file:
        design = json.load(design_file)
    top = design["top"]
    for path in design["files"]:
        with open(path) as source:
            text = source.read()
        match = re.search(rf"^\s*module\s+{top}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;",
                          text, re.M | re.S)
        if not match:
            continue
        header = re.sub(r"//[^\n]*", "", match.group(1))
        ports = {}
        for declaration in header.split(","):
            words = declaration.split()
            if not words:
                continue
            found = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*",
                                 declaration)
            if not found:
                raise SystemExit(f"unparsed port declaration in {path}: {declaration.strip()}")
            direction, high, low, name = found.groups()
            ports[name] = (direction, (int(high), int(low)) if high else None)
        return ports
    raise SystemExit(f"no module {top} in the files of {design_path}")


def read_lef(path):
    macro = {"pins": {}, "obstructions": [], "size": None}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "rects": [], "antenna": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA") and pin is not None:
                pin["antenna"].add(words[0])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer, *map(float, words[1:5]))
                if in_obstruction:
                    macro["obstructions"].append(rect)
                elif pin is not None:
                    pin["rects"].append(rect)
    return macro


def read_def_pins(path):
    # Die and pin shapes of a DEF, in um. Pins must be placed upright (N).
    units = None
    die = None
    pins = {}
    faults = []
    name = None
    boxes = []
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if w.lstrip("-").isdigit()]
                die = tuple(n / units for n in numbers[:4])
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            elif in_pins:
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    boxes = []
                    pins[name] = []
                if "LAYER" in words:
                    at = words.index("LAYER")
                    layer = words[at + 1]
                    numbers = [float(w) for w in words[at + 2:] if w.lstrip("-").isdigit()]
                    boxes.append((layer, numbers[:4]))
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        x, y = float(words[at + 2]), float(words[at + 3])
                        orient = words[at + 5]
                        if orient != "N":
                            faults.append(f"{name} placed {orient}, not read")
                        for layer, (lx, ly, ux, uy) in boxes:
                            pins[name].append((layer, round((x + lx) / units, 3), round((y + ly) / units, 3),
                                               round((x + ux) / units, 3), round((y + uy) / units, 3)))
                        boxes = []
    if units is None or die is None or not pins:
        faults.append(f"{path}: units, die or pins not found")
    return die, pins, faults


def read_liberty(path):
    # Groups of the form name ("label") { ... } and simple attributes; the
    # tables inside timing groups are skipped
    cells = {}
    types = {}
    stack = []
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        attribute = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if group:
            kind, label = group.groups()
            stack.append((kind, label))
            if kind == "cell":
                cells[label] = {}
            elif kind == "type":
                types[label] = {}
            elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                cell = next(name for k, name in reversed(stack) if k == "cell")
                cells[cell].setdefault(label, {"kind": kind, "parent": stack[-2][1] if stack[-2][0] == "bus" else None})
        elif line == "}":
            if not stack:
                raise SystemExit(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif attribute and stack:
            key, value = attribute.groups()
            kind, label = stack[-1]
            if kind == "type":
                types[label][key] = value
            elif kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                cell = next(name for k, name in reversed(stack) if k == "cell")
                cells[cell][label][key] = value
        elif "{" in line or "}" in line:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
    if stack:
        raise SystemExit(f"{path}: {len(stack)} groups left open")
    return cells, types


def ports_of_lef(macro):
    ports = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, []).append((index, pin["direction"]))
    return ports


def ports_of_liberty(cell, types):
    ports = {}
    for name, pin in cell.items():
        if pin["kind"] == "bus":
            bus_type = types.get(pin.get("bus_type"), {})
            members = [(int(re.fullmatch(r"\w+\[(\d+)\]", member).group(1)), entry.get("direction"))
                       for member, entry in cell.items() if entry["parent"] == name]
            ports[name] = {"members": members, "direction": pin.get("direction"),
                           "range": (int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1)))}
        elif pin["parent"] is None:
            ports[name] = {"members": [(None, pin.get("direction"))], "direction": pin.get("direction"), "range": None}
    return ports


def compare(rtl, found, what):
    # found: base name -> list of (bit index or None, direction)
    faults = []
    for name, (direction, span) in rtl.items():
        bits = sorted((index for index, _ in found.get(name, [])), key=lambda index: -1 if index is None else index)
        directions = {d for _, d in found.get(name, [])}
        expected = [None] if span is None else list(range(min(span), max(span) + 1))
        if not bits:
            faults.append(f"{name} missing")
        elif bits != expected:
            faults.append(f"{name} has bits {bits[0]}..{bits[-1]} ({len(bits)}), the RTL {expected[0]}..{expected[-1]}"
                          if span else f"{name} is a bus")
        if bits and directions != {direction}:
            faults.append(f"{name} is {'/'.join(sorted(map(str, directions)))}, the RTL {direction}")
    faults += [f"{name} is not in the RTL" for name in sorted(set(found) - set(rtl))]
    return faults


def near(value, target):
    return abs(value - target) < 0.001


def overlaps(first, second):
    # Rectangles that overlap or touch
    return (first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def allowances(path):
    # The [[allow]] entries of a configuration and of the files it includes,
    # whose paths count from the project's root.
    with open(path, "rb") as config_file:
        config = tomllib.load(config_file)
    entries = list(config.get("allow", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += allowances(name)
    return entries


def main():
    parser = argparse.ArgumentParser(description="Pins of the hand-off views against the RTL and the floorplan")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--config", required=True, help="sign-off configuration, for its unread inputs")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("LX", "LY", "UX", "UY"))
    parser.add_argument("--max-routing-layer", required=True)
    parser.add_argument("--supply-obstruction", default="",
                        help="the supply straps' layer, covered between the straps")
    parser.add_argument("--def", dest="def_path", default="",
                        help="the layout's DEF, whose outline and pin shapes the LEF must repeat")
    args = parser.parse_args()

    rtl = read_rtl_ports(args.design)
    macro = read_lef(args.lef)
    report = Report()

    # NAMES, DIRECTIONS AND WIDTHS
    faults = compare(rtl, ports_of_lef(macro), "LEF")
    report.check("LEF pins against the RTL", not faults, "; ".join(faults[:5]))
    for path in args.lib:
        cells, types = read_liberty(path)
        if len(cells) != 1:
            report.check(f"{path} against the RTL", False, f"{len(cells)} cells")
            continue
        cell = next(iter(cells.values()))
        ports = ports_of_liberty(cell, types)
        faults = compare(rtl, {name: port["members"] for name, port in ports.items()}, path)
        for name, port in ports.items():
            if port["range"] and name in rtl and rtl[name][1] and port["range"] != rtl[name][1]:
                faults.append(f"{name} is typed [{port['range'][0]}:{port['range'][1]}], "
                              f"the RTL [{rtl[name][1][0]}:{rtl[name][1][1]}]")
            if port["range"] and port["direction"] != (rtl.get(name) or ("",))[0]:
                faults.append(f"bus {name} is {port['direction']}")
        report.check(f"{path} against the RTL", not faults, "; ".join(faults[:5]))

    # EDGES AND LAYERS
    width, height = args.die[2] - args.die[0], args.die[3] - args.die[1]
    report.check("LEF size", macro["size"] and near(macro["size"][0], width) and near(macro["size"][1], height),
                 f"{macro['size']}, the die {width} x {height}")
    edges = {"west": lambda r: near(r[1], 0), "east": lambda r: near(r[3], width),
             "south": lambda r: near(r[2], 0), "north": lambda r: near(r[4], height)}
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = set()
    for side, layer, patterns in PIN_SIDES:
        names = [n for n in signals if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in names if not signals[n]["rects"]
                 or any(r[0] != layer or not edges[side](r) for r in signals[n]["rects"])]
        placed.update(names)
        report.check(f"{side} pins", names and not wrong,
                     f"{len(wrong)} of {len(names)} off the {side} edge or not on {layer}, such as {wrong[:3]}")
    report.check("every pin has a side", placed == set(signals), f"{sorted(set(signals) - placed)[:5]}")

    # SUPPLY, TOPMETAL2 AND OBSTRUCTIONS
    supply = {name: (pin["use"], pin["direction"], {r[0] for r in pin["rects"]})
              for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pins", supply == {"VDD": ("POWER", "inout", {"TopMetal1"}),
                                           "VSS": ("GROUND", "inout", {"TopMetal1"})}, f"{supply}")
    top_shapes = [r for pin in macro["pins"].values() for r in pin["rects"] if r[0] == "TopMetal2"]
    top_shapes += [r for r in macro["obstructions"] if r[0] == "TopMetal2"]
    report.check("nothing on TopMetal2", not top_shapes, f"{len(top_shapes)} shapes")
    expected_layers = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(args.max_routing_layer) + 1]
    if args.supply_obstruction:
        expected_layers = expected_layers + [args.supply_obstruction]
    layers = sorted({r[0] for r in macro["obstructions"]}, key=lambda name: (name not in SIGNAL_LAYERS, name))
    pins = signals if not args.supply_obstruction else macro["pins"]
    covered = [n for n, pin in pins.items()
               if any(r[0] == o[0] and overlaps(r, o) for r in pin["rects"] for o in macro["obstructions"])]
    report.check("obstructions", layers == expected_layers and not covered,
                 f"on {layers}; {len(covered)} pins under them, such as {covered[:3]}")

    # OUTLINE AND PINS AGAINST THE DEF
    if args.def_path:
        die, def_pins, faults = read_def_pins(args.def_path)
        report.check("outline against the DEF", not faults and die is not None and die[0] == 0 and die[1] == 0
                     and macro["size"] and near(macro["size"][0], die[2]) and near(macro["size"][1], die[3]),
                     f"LEF {macro['size']}, DEF {die}")
        lef_pins = {n: sorted((r[0], *(round(v, 3) for v in r[1:])) for r in pin["rects"])
                    for n, pin in macro["pins"].items()}
        differ = sorted(n for n in set(lef_pins) | set(def_pins)
                        if sorted(def_pins.get(n, [])) != lef_pins.get(n, []))
        report.check("pins against the DEF", not faults and not differ,
                     f"{len(differ)} pins differ, such as {differ[:3]}; {'; '.join(faults[:3])}")

    # ANTENNA FIGURES
    unread = [name for entry in allowances(args.config) if entry.get("what") == "unread_input"
              for name in entry["names"]]
    missing = [n for n, pin in signals.items()
               if (pin["direction"] == "output" and "ANTENNADIFFAREA" not in pin["antenna"])
               or (pin["direction"] == "input" and "ANTENNAGATEAREA" not in pin["antenna"]
                   and not any(n == u or re.fullmatch(rf"{re.escape(u)}\[\d+\]", n) for u in unread))]
    report.check("antenna figures", not missing,
                 f"{len(missing)} pins without gate or diffusion area, such as {missing[:3]}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

from idle_power import read_figures, read_saif, saif_duration_ps, unescape
from simulation import simulate

# CURRENT LIMITS
# SG13G2 Process Specification, section 2.15 Maximum Current Densities, for
# 11 years at 105 C. A metal up to its narrow width has a limit per wire in
# mA, a wider one a limit in mA per um of width. A cut has a limit per cut.
METAL_LIMITS = {  # narrow width in um, mA per wire up to it, mA per um above it
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.30, 0.6, 2.0),
    "Metal3": (0.30, 0.6, 2.0),
    "Metal4": (0.30, 0.6, 2.0),
    "Metal5": (0.30, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

HALF = 0.5
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def wire_limit(layer, width):
    narrow, per_wire, per_um = METAL_LIMITS[layer]
    return per_wire if width <= narrow + 1e-6 else per_um * width


# TECHNOLOGY AND CELLS
def read_lef(paths):
    """Routing and cut layers in order, default widths, vias and cell pin shapes."""
    layers = []
    cut_layers = set()
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as lef_file:
            words = [line.split() for line in lef_file]
        section = None
        name = None
        via_layer = None
        pin = None
        shape_layer = None
        for line in words:
            if not line:
                continue
            keyword = line[0].upper()
            if keyword == "LAYER" and section is None and len(line) == 2:
                section, name = "layer", line[1]
            elif section == "layer" and keyword == "TYPE":
                if line[1] == "ROUTING":
                    layers.append(name)
                elif line[1] == "CUT":
                    layers.append(name)
                    cut_layers.add(name)
            elif section == "layer" and keyword == "WIDTH" and len(line) == 3 and name not in cut_layers:
                widths.setdefault(name, float(line[1]))
            elif keyword == "VIA" and section is None and len(line) >= 2:
                section, name = "via", line[1]
                vias[name] = {"layers": [], "cuts": 0}
            elif section == "via" and keyword == "LAYER":
                via_layer = line[1].rstrip(";")
                if via_layer not in vias[name]["layers"]:
                    vias[name]["layers"].append(via_layer)
            elif section == "via" and keyword == "RECT" and via_layer in cut_layers:
                vias[name]["cuts"] += 1
            elif keyword == "MACRO":
                section, name = "macro", line[1]
                macros[name] = {"size": (0.0, 0.0), "pins": collections.defaultdict(list)}
            elif section == "macro" and keyword == "SIZE":
                macros[name]["size"] = (float(line[1]), float(line[3]))
            elif section == "macro" and keyword == "PIN":
                pin = line[1]
            elif section == "macro" and keyword == "LAYER" and pin:
                shape_layer = line[1]
            elif section == "macro" and keyword == "RECT" and pin and shape_layer:
                values = [float(value) for value in line[1:] if NUMBER.match(value)][-4:]
                macros[name]["pins"][pin].append((shape_layer, values))
            elif section == "macro" and keyword == "END" and len(line) == 2 and line[1] == pin:
                pin = None
                shape_layer = None
            elif keyword == "END" and len(line) == 2 and line[1] == name:
                section = None
    return layers, cut_layers, widths, vias, macros


def place(orientation, x, y):
    """A point turned by a DEF orientation about the origin."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def placed_rect(rect, orientation, offset):
    corners = [place(orientation, rect[0], rect[1]), place(orientation, rect[2], rect[3])]
    return (min(c[0] for c in corners) + offset[0], min(c[1] for c in corners) + offset[1],
            max(c[0] for c in corners) + offset[0], max(c[1] for c in corners) + offset[1])


# ROUTED DEF
def read_def(path, vias, cut_layers):
    """Components, port shapes, non-default widths and the routing of every net."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    for block in re.findall(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S):
        for statement in block.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = []
            cuts = 0
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
                rows = words.index("ROWCOL") if "ROWCOL" in words else None
                cuts = int(words[rows + 1]) * int(words[rows + 2]) if rows else 1
            for at, word in enumerate(words):
                if word == "RECT":
                    if words[at + 1] not in layers:
                        layers.append(words[at + 1])
                    cuts += words[at + 1] in cut_layers
            vias[words[1]] = {"layers": layers, "cuts": cuts}

    rules = {}
    for block in re.findall(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S):
        for statement in block.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            rules[words[1]] = {words[at + 1]: int(words[at + 3]) / units
                               for at, word in enumerate(words) if word == "LAYER" and words[at + 2] == "WIDTH"}

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section):
        components[unescape(name)] = (master, int(x), int(y), orientation)

    ports = collections.defaultdict(list)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or "SPECIAL" in words:
            continue
        shapes = []
        for at, word in enumerate(words):
            if word == "LAYER":
                values = [int(value) for value in words[at + 2:at + 10] if NUMBER.match(value)]
                shapes.append((words[at + 1], values[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                offset = (int(words[at + 2]), int(words[at + 3]))
                for layer, rect in shapes:
                    ports[unescape(words[1])].append((layer, placed_rect(rect, words[at + 5], offset)))
                shapes = []

    nets = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in re.split(r";\s*\n", section[section.index(";") + 1:]):
        words = statement.split()
        if not words:
            continue
        name = unescape(words[1])
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1]) if "NONDEFAULTRULE" in words else None
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((unescape(words[at + 1]), unescape(words[at + 2])))
            at += 4
        nets[name] = {"pins": pins, "rule": rule or {}, "routing": routing(words, at, vias, cut_layers), "units": units}
    return units, components, ports, nets


TAPER = "taper"


def wire_width(width, layer, net, widths):
    """Width of a wire piece in um: its own, the layer's, or the net's rule."""
    if width == TAPER:
        return widths[layer]
    return width / net["units"] if width else net["rule"].get(layer, widths[layer])


def routing(words, at, vias, cut_layers):
    """Wires as (layer, width or None, x1, y1, x2, y2) and vias as (name, x, y)."""
    wires = []
    placed_vias = []
    layer = None
    width = None
    previous = None
    routed = False
    while at < len(words):
        word = words[at]
        if word == "+":
            keyword = words[at + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                layer, width, previous = words[at + 2], None, None
                at += 3
            elif routed and keyword in ("SHAPE", "STYLE", "MASK"):
                at += 3
            else:
                routed = False
                at += 2
            continue
        if not routed:
            at += 1
            continue
        if word == "NEW":
            layer, width, previous = words[at + 1], None, None
            at += 2
        elif NUMBER.match(word) and previous is None and width is None:
            width = int(word)
            at += 1
        elif word == "(":
            end = words.index(")", at)
            x = previous[0] if words[at + 1] == "*" else int(words[at + 1])
            y = previous[1] if words[at + 2] == "*" else int(words[at + 2])
            if previous is not None and (x, y) != previous:
                wires.append((layer, width, previous[0], previous[1], x, y))
            previous = (x, y)
            at = end + 1
        elif word == "TAPER":
            # A tapered piece of a net with a rule has the layer's own width.
            width = TAPER
            at += 1
        elif word == "RECT":
            at = words.index(")", at) + 1
        elif word == "VIRTUAL":
            end = words.index(")", at)
            previous = (int(words[at + 2]), int(words[at + 3]))
            at = end + 1
        elif word == "MASK":
            at += 2
        elif word == ";":
            break
        elif word in vias:
            placed_vias.append((word, previous[0], previous[1]))
            metals = [name for name in vias[word]["layers"] if name not in cut_layers and name != layer]
            layer = metals[0] if metals else layer
            at += 1
        else:
            raise ValueError(f"unparsed routing word {word}")
    return wires, placed_vias


# PARASITICS
def read_spef(path):
    """Ground and coupling capacitance in pF of every net, and the file's scale."""
    names = {}
    ground = collections.Counter()
    coupling = collections.Counter()
    totals = {}
    scale = None
    net = None
    section = None
    with open(path) as spef_file:
        for line in spef_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1e-3, "PF": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif section == "names" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = unescape(words[1])
            elif words[0] == "*D_NET":
                net = names.get(words[1], unescape(words[1]))
                totals[net] = float(words[2])
                section = None
            elif words[0] in ("*CONN", "*RES", "*END"):
                section = words[0]
            elif words[0] == "*CAP":
                section = "cap"
            elif section == "cap" and len(words) == 3:
                ground[net] += float(words[2])
            elif section == "cap" and len(words) == 4:
                coupling[net] += float(words[3])
    if scale is None:
        raise SystemExit(f"FAIL {path}: no *C_UNIT line")
    faults = [net for net in totals if abs(ground[net] + coupling[net] - totals[net]) > 1e-4 + 1e-3 * totals[net]]
    return ({net: ground[net] * scale for net in totals}, {net: coupling[net] * scale for net in totals},
            scale, faults)


# NET TREE
def pin_shapes(pin, components, macros, ports, units):
    instance, name = pin
    if instance == "PIN":
        return ports.get(name, [])
    if instance not in components or components[instance][0] not in macros:
        return []
    master, x, y, orientation = components[instance]
    macro = macros[master]
    size = placed_rect((0, 0, macro["size"][0] * units, macro["size"][1] * units), orientation, (0, 0))
    offset = (x - size[0], y - size[1])
    return [(layer, placed_rect([value * units for value in rect], orientation, offset))
            for layer, rect in macro["pins"].get(name, [])]


def downstream_capacitance(net, driver, pin_caps, wire_cap, widths, vias, layer_order, components, macros, ports):
    """Capacitance in pF downstream of each wire piece and via, or None where the routing is no tree."""
    wires, placed_vias = net["routing"]
    units = net["units"]
    nodes = collections.defaultdict(set)
    for layer, width, x1, y1, x2, y2 in wires:
        nodes[layer].update([(x1, y1), (x2, y2)])
    via_edges = []
    for name, x, y in placed_vias:
        metals = sorted((layer for layer in vias[name]["layers"] if layer in widths), key=layer_order.index)
        cut = [layer for layer in vias[name]["layers"] if layer not in widths]
        if len(metals) != 2 or len(cut) != 1:
            return None
        via_edges.append((metals[0], metals[1], cut[0], vias[name]["cuts"], x, y))
        nodes[metals[0]].add((x, y))
        nodes[metals[1]].add((x, y))

    # Pins attach to the nodes inside their shapes.
    attached = {}
    roots = []
    for pin in net["pins"]:
        inside = [(layer, point) for layer, rect in pin_shapes(pin, components, macros, ports, units)
                  for point in nodes.get(layer, ())
                  if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]]
        if not inside:
            return None
        if pin == driver:
            roots = inside
        else:
            if pin not in pin_caps:
                return None
            attached[inside[0]] = attached.get(inside[0], 0.0) + pin_caps[pin]
    if not roots:
        return None

    # Wires split at every node on them, so that branches meet at nodes.
    edges = collections.defaultdict(list)
    pieces = []
    ends = []
    for layer, width, x1, y1, x2, y2 in wires:
        if x1 == x2:
            stops = sorted({y for x, y in nodes[layer] if x == x1 and min(y1, y2) <= y <= max(y1, y2)})
            points = [(x1, y) for y in stops]
        else:
            stops = sorted({x for x, y in nodes[layer] if y == y1 and min(x1, x2) <= x <= max(x1, x2)})
            points = [(x, y1) for x in stops]
        wide = wire_width(width, layer, net, widths)
        for first, second in zip(points, points[1:]):
            length = abs(second[0] - first[0]) + abs(second[1] - first[1])
            index = len(pieces)
            pieces.append((layer, wide, length))
            ends.append({(layer, first), (layer, second)})
            edges[(layer, first)].append(((layer, second), index))
            edges[(layer, second)].append(((layer, first), index))
    for lower, upper, cut, cuts, x, y in via_edges:
        index = len(pieces)
        pieces.append((cut, cuts, 0))
        ends.append({(lower, (x, y)), (upper, (x, y))})
        edges[(lower, (x, y))].append(((upper, (x, y)), index))
        edges[(upper, (x, y))].append(((lower, (x, y)), index))

    # Breadth-first from the driver pin. A loop or an unreached piece leaves
    # the net to the bound. A piece between two points of the driver pin
    # runs beside the pin's own metal and is given the whole charge.
    parent = {root: None for root in roots}
    order = list(roots)
    for node in order:
        for neighbour, index in edges[node]:
            if neighbour not in parent:
                parent[neighbour] = (node, index)
                order.append(neighbour)
    used = {link[1] for link in parent.values() if link}
    over_pin = [index for index in range(len(pieces)) if index not in used and ends[index] <= set(roots)]
    if len(used) + len(over_pin) != len(pieces) or any(node not in parent for node in attached):
        return None

    length = sum(piece[2] for piece in pieces)
    downstream = collections.Counter()
    for node in attached:
        downstream[node] += attached[node]
    charge = [0.0] * len(pieces)
    for node in reversed(order):
        if parent[node] is None:
            continue
        upstream, index = parent[node]
        share = wire_cap * pieces[index][2] / length if length else 0.0
        charge[index] = downstream[node] + share
        downstream[upstream] += charge[index]
    total = sum(downstream[root] for root in roots)
    for index in over_pin:
        charge[index] = total + (wire_cap * pieces[index][2] / length if length else 0.0)
    return [(piece[0], piece[1], charge[index]) for index, piece in enumerate(pieces)]


# WORKLOAD AND DRIVERS
def busy_activity(args):
    """Transitions per ns of every net in the busy window of the workload run, or a FAIL line."""
    sources = [*args.models, args.netlist, args.bench, "+test=workload", *args.plusargs]
    code, log = simulate(args.run, sources, os.path.join(args.out, "workload"), args.timeout)
    figures = read_figures(log)
    if code != 0 or "BENCH PASS" not in log or "busy_from_ns" not in figures or "busy_to_ns" not in figures:
        return f"FAIL workload run: exit {code}, log in {args.out}/workload/sim.log"
    window = (figures["busy_from_ns"], figures["busy_to_ns"])

    busy = os.path.join(args.out, "busy")
    activity = os.path.join(busy, "activity.saif")
    if os.path.exists(activity):
        os.remove(activity)
    start, end = (str(round(value * 1000 / args.tick_ps)) for value in window)
    command = args.window_run.replace("{activity}", activity).replace("{from}", start).replace("{to}", end)
    code, _ = simulate(command, sources, busy, args.timeout)
    if code != args.window_exit or not os.path.exists(activity):
        return f"FAIL busy window run: exit {code}, log in {busy}/sim.log"
    header, _, values = read_saif(activity)
    recorded = saif_duration_ps(header) / 1000
    if abs(recorded - (window[1] - window[0])) > 0.005 * (window[1] - window[0]):
        return f"FAIL busy window: {recorded:.0f} ns recorded, {window[1] - window[0]:.0f} ns asked"
    rates = {}
    for name, counts in values.items():
        match = re.search(r"\(TC (\d+)\)", counts)
        if match:
            rates[name] = int(match.group(1)) / recorded
    return window, rates


def run_timer(command, table, out_dir, timeout):
    if os.path.exists(table):
        os.remove(table)
    with open(os.path.join(out_dir, "timer.log"), "w") as log_file:
        try:
            code = subprocess.run(command, shell=True, stdout=log_file, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, WIRE_TABLE=table), timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    if code != 0 or not os.path.exists(table):
        return f"FAIL timing run: exit {code}, log in {out_dir}/timer.log"
    return None


def pin_name(name):
    return ("PIN", name) if "/" not in name else tuple(name.rsplit("/", 1))


def read_drivers(path):
    drivers = {}
    with open(path) as table_file:
        for line in table_file:
            words = line.split()
            if words[0] == "net":
                name, kind, period, driver, cell, slew, pin_cap, loads = words[1:]
                entry = drivers[name] = {"clock": kind == "clock", "period": float(period), "cell": cell,
                                         "driver": ("PIN", driver) if cell == "port" else pin_name(driver),
                                         "slew": float(slew), "pin_cap": float(pin_cap), "loads": {}}
            else:
                entry["loads"][pin_name(words[1])] = float(words[2])
    return drivers


def layer_limits(net, widths, vias, cut_layers):
    """Smallest limit in mA on each layer that the net's wires and vias use."""
    wires, placed_vias = net["routing"]
    limits = {}
    for layer, width, *_ in wires:
        if layer not in METAL_LIMITS:
            raise KeyError(layer)
        size = wire_width(width, layer, net, widths)
        limits[layer] = min(limits.get(layer, math.inf), wire_limit(layer, size))
    for via, *_ in placed_vias:
        cut = [layer for layer in vias[via]["layers"] if layer in cut_layers]
        if len(cut) != 1 or cut[0] not in CUT_LIMITS or vias[via]["cuts"] < 1:
            raise KeyError(via)
        limits[cut[0]] = min(limits.get(cut[0], math.inf), CUT_LIMITS[cut[0]] * vias[via]["cuts"])
    return limits


def main():
    parser = argparse.ArgumentParser(description="Average and RMS current of every signal and clock wire")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--spef", required=True, help="extraction whose capacitance is judged")
    parser.add_argument("--timer", required=True, help="command that writes the driver table to WIRE_TABLE")
    parser.add_argument("--netlist", required=True, help="netlist of the workload run")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--window-run", required=True)
    parser.add_argument("--window-exit", type=int, required=True)
    parser.add_argument("--tick-ps", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--high-fanout", type=int, default=8, help="loads that make a signal net high-fanout")
    parser.add_argument("--hold-rms", action="store_true", help="hold the RMS current to the limit too")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "drivers.txt")

    # WORKLOAD RUN, TIMING AND LAYOUT
    # The simulator (two threads) and the timer (one) run while the layout is read.
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        timer = pool.submit(run_timer, args.timer, table, args.out, args.timeout)
        bench = pool.submit(busy_activity, args)
        layer_order, cut_layers, widths, vias, macros = read_lef(args.lef)
        units, components, ports, nets = read_def(args.def_file, vias, cut_layers)
        ground, coupling, scale, spef_faults = read_spef(args.spef)
        timer_failure, activity = timer.result(), bench.result()
    print(f"layout: {len(nets)} nets, capacitance from {args.spef} at {scale:g} pF a unit, supply {args.supply} V")
    failures = [line for line in (timer_failure, activity) if isinstance(line, str)]
    failures += [f"FAIL parasitics of {net}: the total is not the sum of its capacitances" for net in spef_faults]
    if failures:
        print("\n".join(failures))
        return 1
    window, rates = activity
    drivers = read_drivers(table)
    print(f"busy window {window[0]:.0f} to {window[1]:.0f} ns, {len(rates)} nets recorded")

    # Every routed net needs a driver, parasitics and a rate, or it would pass unseen.
    routed = [name for name, net in nets.items() if any(net["routing"])]
    idle = sorted(name for name in nets if name not in routed)
    for name in idle:
        if drivers.get(name, {}).get("loads"):
            failures.append(f"FAIL {name} has loads but no wire")
    for name in routed:
        if name not in drivers:
            failures.append(f"FAIL {name} has no driver in the timing run")
        elif name not in ground:
            failures.append(f"FAIL {name} has no parasitics")
        elif not drivers[name]["clock"] and name not in rates:
            failures.append(f"FAIL {name} has no activity in the busy window")
    if failures:
        print("\n".join(failures[:20] + ([f"FAIL and {len(failures) - 20} more"] if len(failures) > 20 else [])))
        return 1

    # BOUND ON EVERY NET
    # Every piece of the net carries the whole net's charge, as the driver's
    # first piece does. Each coupling capacitance counts twice, for a
    # neighbour that switches the other way at the same time.
    results = []
    for name in routed:
        entry = drivers[name]
        try:
            limits = layer_limits(nets[name], widths, vias, cut_layers)
        except KeyError as missing:
            print(f"FAIL {name}: no limit for {missing}")
            return 1
        wire_cap = ground[name] + 2 * coupling[name]
        charge = args.supply * (wire_cap + entry["pin_cap"])
        rate = 2 / entry["period"] if entry["clock"] else rates[name]
        # A floor of 1 ps keeps an ideal slew from making the RMS infinite.
        slew = max(entry["slew"], 1e-3)
        if entry["clock"]:
            kind = "clock"
        elif len(entry["loads"]) >= args.high_fanout:
            kind = "high-fanout"
        else:
            kind = "signal"
        # The RMS takes each transition as a square pulse of the net's
        # charge that lasts the driver's slew.
        figures = (charge * rate, charge * math.sqrt(rate / slew))
        results.append({"net": name, "kind": kind, "rate": rate, "slew": slew, "charge": charge,
                        "wire_cap": wire_cap, "entry": entry, "method": "bound",
                        "layers": {layer: (*figures, limit) for layer, limit in limits.items()}})

    # TREE WHERE THE BOUND COMES ABOVE HALF
    # Each piece carries the charge of the wire and pins downstream of it,
    # the wire capacitance shared out by length.
    refined = unresolved = 0
    for result in results:
        if max(worst(result, 0)[0], worst(result, 1)[0]) <= HALF:
            continue
        entry = result["entry"]
        pieces = downstream_capacitance(nets[result["net"]], entry["driver"], entry["loads"], result["wire_cap"],
                                        widths, vias, layer_order, components, macros, ports)
        if pieces is None:
            unresolved += 1
            continue
        refined += 1
        layers = {}
        for layer, size, capacitance in pieces:
            limit = CUT_LIMITS[layer] * size if layer in CUT_LIMITS else wire_limit(layer, size)
            charge = args.supply * capacitance
            figures = (charge * result["rate"], charge * math.sqrt(result["rate"] / result["slew"]), limit)
            if layer not in layers or figures[0] / limit > layers[layer][0] / layers[layer][2]:
                layers[layer] = figures
        result["layers"] = layers
        result["method"] = "tree"

    return report(args, results, idle, refined, unresolved, started)


def worst(result, index):
    """Largest ratio to the limit over the net's layers, and its layer (0: average, 1: RMS)."""
    return max((figures[index] / figures[2], layer) for layer, figures in result["layers"].items())


def net_line(result, index):
    ratio, layer = worst(result, index)
    average, rms, limit = result["layers"][layer]
    return (f"  {result['net']:44} {result['kind']:11} {layer:7} {average:8.4f} {average / limit:7.3f} {rms:8.4f} "
            f"{rms / limit:7.3f}  {result['method']:6} {result['charge']:8.4f} {result['rate'] * 1000:7.1f} "
            f"{result['slew'] * 1000:5.0f}  {result['entry']['cell']}, {len(result['entry']['loads'])} loads")


def report(args, results, idle, refined, unresolved, started):
    lines = [f"Supply {args.supply} V, capacitance from {args.spef}, coupling counted twice. "
             "Currents in mA against the specification's limit at 105 C.",
             "A bound figure gives every piece of the net the whole net's charge, "
             "a tree figure gives each piece the charge downstream of it.", ""]

    # WORST BY NET CLASS
    lines.append(f"{'class':12} {'nets':>6}  {'average':>7} {'layer':7} {'net':44} {'rms':>7} {'layer':7} net")
    for kind in ("clock", "high-fanout", "signal"):
        members = [result for result in results if result["kind"] == kind]
        if not members:
            lines.append(f"{kind:12} {0:6}")
            continue
        average = max(members, key=lambda result: worst(result, 0))
        rms = max(members, key=lambda result: worst(result, 1))
        lines.append(f"{kind:12} {len(members):6}  {worst(average, 0)[0]:7.3f} {worst(average, 0)[1]:7} "
                     f"{average['net'] + ' (' + average['method'] + ')':44} {worst(rms, 1)[0]:7.3f} "
                     f"{worst(rms, 1)[1]:7} {rms['net']} ({rms['method']})")

    # WORST BY LAYER
    by_layer = {}
    for result in results:
        for layer, (average, rms, limit) in result["layers"].items():
            best = by_layer.setdefault(layer, [None, None])
            for index, value in enumerate((average, rms)):
                if best[index] is None or value / limit > best[index][0]:
                    best[index] = (value / limit, value, limit, f"{result['net']} ({result['method']})")
    lines += ["", f"{'layer':9} {'limit':>6}  {'average':>7} {'mA':>8} {'net':44} {'rms':>7} {'mA':>8} net"]
    order = list(METAL_LIMITS) + list(CUT_LIMITS)
    for layer in sorted(by_layer, key=order.index):
        average, rms = by_layer[layer]
        lines.append(f"{layer:9} {average[2]:6.2f}  {average[0]:7.3f} {average[1]:8.4f} {average[3]:44} "
                     f"{rms[0]:7.3f} {rms[1]:8.4f} {rms[3]}")
    unused = [layer for layer in order if layer not in by_layer]
    lines.append(f"No signal or clock wire or via on {', '.join(unused)}.")
    tables = lines[3:]

    # NETS ABOVE HALF AND RMS OVER THE LIMIT
    heading = (f"  {'net':44} {'class':11} {'layer':7} {'average':>8} {'ratio':>7} {'rms':>8} {'ratio':>7}  "
               f"{'method':6} {'pC':>8} {'M/s':>7} {'ps':>5}  driver")
    above = sorted((result for result in results if worst(result, 0)[0] > HALF),
                   key=lambda result: worst(result, 0), reverse=True)
    lines += ["", f"Nets above half the limit on the average current: {len(above)}"]
    lines += [heading] + [net_line(result, 0) for result in above] if above else []
    rms_over = sorted((result for result in results if worst(result, 1)[0] > 1),
                      key=lambda result: worst(result, 1), reverse=True)
    lines += ["", f"Nets whose RMS current is over the limit: {len(rms_over)}"]
    lines += [heading] + [net_line(result, 1) for result in rms_over] if rms_over else []
    lines += ["", f"{len(results)} nets judged, {refined} of them by tree, {unresolved} left to the bound "
              f"because their routing is no tree. {len(idle)} nets have no wire: {', '.join(idle)}.", ""]

    # FIGURES AND VERDICT
    ratio = max(worst(result, 0)[0] for result in results)
    rms_ratio = max(worst(result, 1)[0] for result in results)
    verdict = [f"wire_current_worst_ratio {ratio:.3f}",
               f"wire_current_lifetime_factor {1 / ratio ** 2:.1f}",
               f"wire_current_worst_rms_ratio {rms_ratio:.3f}",
               f"wire_current_nets_above_half {len(above)}",
               f"wire_current_nets_rms_over {len(rms_over)}",
               f"wire_current_run_s {time.time() - started:.0f}"]
    judged = (0, 1) if args.hold_rms else (0,)
    kinds = ("average", "RMS")
    failures = []
    for result in results:
        for layer, figures in sorted(result["layers"].items()):
            for index in judged:
                if figures[index] > figures[2]:
                    failures.append(f"FAIL wire current of {result['net']} on {layer}: {kinds[index]} "
                                    f"{figures[index]:.3f} mA over the specification's {figures[2]:.2f} mA "
                                    f"({result['method']})")
    if not failures:
        verdict.append(f"PASS wire current: {' and '.join(kinds[index] for index in judged)} within the "
                       f"specification's limits on {len(results)} nets, worst ratio "
                       f"{max(ratio, rms_ratio) if args.hold_rms else ratio:.3f}")
    verdict += failures
    print("\n".join(tables + verdict))
    with open(os.path.join(args.out, "report.txt"), "w") as report_file:
        report_file.write("\n".join(lines + verdict) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL wire current: {type(error).__name__}: {error}")
        raise

#!/usr/bin/env python3

import argparse
import bisect
import collections
import concurrent.futures
import heapq
import itertools
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from netlist import plain_name, read_netlist
from noise_margin import holdings, margins

CLASSES = ("clock", "reset", "test")
STATES = ("low", "high")
# Cells that a class follows from its roots: the clock through buffers,
# inverters, clock gates and multiplexers, a reset through buffers, inverters
# and the test bypass multiplexer, the test controls through buffers and
# inverters only.
PASSING = {"clock": {"buffer", "gate", "mux"}, "reset": {"buffer", "mux"}, "test": {"buffer"}}


def clean(name):
    return plain_name(name).strip()


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    """Nested groups of a Liberty file, each as (type, arguments, attributes, groups)."""
    with open(path) as liberty_file:
        text = liberty_file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text) + [";"]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens) - 1:
        token = tokens[position]
        following = tokens[position + 1]
        if token == "}":
            stack.pop()
            position += 1
        elif following == ":":
            # A value is one word or string. Some files leave out the semicolon.
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                position = end + 1
        else:
            position += 1
    return root[3][0]


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


def read_library(paths):
    """Cells of one corner's libraries, and the settings of the first library."""
    cells = {}
    settings = None
    for path in paths:
        library = read_liberty(path)
        attributes = library[2]
        templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
        if settings is None:
            load_value, load_unit = attributes["capacitive_load_unit"]
            settings = {"voltage": float(attributes["nom_voltage"]),
                        "temperature": float(attributes["nom_temperature"]),
                        "time": {"1ps": 1e-12, "1ns": 1e-9}[attributes["time_unit"].replace(" ", "")],
                        "capacitance": float(load_value) * {"ff": 1e-15, "pf": 1e-12}[load_unit.lower()],
                        "slew_lower": float(attributes["slew_lower_threshold_pct_rise"]) / 100,
                        "slew_upper": float(attributes["slew_upper_threshold_pct_rise"]) / 100}
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            pins = {}
            for group in cell[3]:
                if group[0] in ("pin", "bus"):
                    pins[group[1][0]] = pin_record(group[2], group[3], templates)
                if group[0] == "bus":
                    for inner in group[3]:
                        if inner[0] == "pin":
                            pins[inner[1][0]] = pin_record({**group[2], **inner[2]}, inner[3], templates)
            # Pins that act without a clock edge: the clear and preset of a
            # flop or latch, a latch's enable and every clock pin.
            controls = {}
            for group in cell[3]:
                if group[0] in ("ff", "latch", "ff_bank", "latch_bank"):
                    for attribute, kind in (("clear", "reset"), ("preset", "reset"), ("enable", "enable")):
                        for name in re.findall(r"[A-Za-z_]\w*", group[2].get(attribute, "")):
                            controls.setdefault(name, kind)
            for name, record in pins.items():
                if record["clock"] and name not in controls:
                    controls[name] = "clock"
            sequential = any(group[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable") for group in cell[3])
            cells[cell[1][0]] = {"pins": pins, "clock_gate": "clock_gating_integrated_cell" in cell[2],
                                 "sequential": sequential or "clock_gating_integrated_cell" in cell[2] or
                                 any(record["clock"] for record in pins.values()),
                                 "controls": {name: kind for name, kind in controls.items() if name in pins}}
    return cells, settings


def pin_record(attributes, groups, templates):
    record = {"direction": attributes.get("direction", ""),
              "capacitance": float(attributes.get("capacitance", 0.0)),
              "function": attributes.get("function"),
              "clock_gate_clock": attributes.get("clock_gate_clock_pin") == "true",
              "clock_gate_out": attributes.get("clock_gate_out_pin") == "true",
              "clock": attributes.get("clock") == "true",
              "arcs": []}
    for timing in groups:
        if timing[0] != "timing":
            continue
        tables = {}
        for kind, arguments, table, _ in timing[3]:
            if kind not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                continue
            template = templates.get(arguments[0], {}) if arguments else {}
            first = numbers((table.get("index_1") or template.get("index_1") or [""])[0])
            second = numbers((table.get("index_2") or template.get("index_2") or [""])[0])
            rows = [numbers(row) for row in table["values"]]
            if template.get("variable_1") == "total_output_net_capacitance":
                if second:
                    tables[kind] = (second, first, [list(column) for column in zip(*rows)])
                else:
                    tables[kind] = ([0.0], first, [[value for row in rows for value in row]])
            elif template.get("variable_2") == "total_output_net_capacitance":
                tables[kind] = (first, second, rows)
        if tables:
            record["arcs"].append(tables)
    return record


def cell_pin(cells, master, pin):
    pins = cells.get(master, {}).get("pins", {})
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


def holding_resistance(cells, settings, master, pin, state):
    """Ohms that hold an output low (fall tables) or high (rise tables): the
    largest growth of delay or transition with load, at the fastest input slew
    and between the two largest loads of any arc, read as one RC stage."""
    record = cell_pin(cells, master, pin)
    if record is None:
        return None
    edge = "fall" if state == "low" else "rise"
    divisors = {f"cell_{edge}": math.log(2.0),
                f"{edge}_transition": math.log(settings["slew_upper"] / settings["slew_lower"])}
    worst = 0.0
    for tables in record["arcs"]:
        for kind, divisor in divisors.items():
            if kind in tables and len(tables[kind][1]) > 1:
                slews, loads, rows = tables[kind]
                slope = (rows[0][-1] - rows[0][-2]) / (loads[-1] - loads[-2])
                worst = max(worst, slope / divisor * settings["time"] / settings["capacitance"])
    return worst or None


# BOOLEAN FUNCTIONS
def evaluate(function, values):
    """Value of a Liberty function; ! and ' negate, ^ before * and & before + and |."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            result = not unary()
        elif token == "(":
            result = disjunction()
            take()
        else:
            result = {"0": False, "1": True}.get(token, values.get(token))
        while peek() == "'":
            take()
            result = not result
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = result != exclusive()
        return result

    def conjunction():
        result = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = exclusive() and result
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = conjunction() or result
        return result

    return disjunction()


def passing_output(cells, master, pin, kinds):
    """Output pin through which a level on PIN passes, or None."""
    cell = cells[master]
    inputs = [name for name, record in cell["pins"].items() if record["direction"] == "input"]
    outputs = [name for name, record in cell["pins"].items() if record["direction"] == "output"]
    if "gate" in kinds and cell["clock_gate"]:
        if cell["pins"][pin]["clock_gate_clock"]:
            return next((name for name in outputs if cell["pins"][name]["clock_gate_out"]), None)
        return None
    if len(outputs) != 1 or not cell["pins"][outputs[0]]["function"]:
        return None
    function = cell["pins"][outputs[0]]["function"]
    if "buffer" in kinds and inputs == [pin]:
        return outputs[0]
    if "mux" in kinds and len(inputs) == 3:
        for select in inputs:
            other = [name for name in inputs if name not in (pin, select)]
            if select == pin or len(other) != 1:
                continue
            for chosen in (False, True):
                if all(evaluate(function, {pin: a, other[0]: b, select: s}) == (a if s == chosen else b)
                       for a, b, s in itertools.product((False, True), repeat=3)):
                    return outputs[0]
    return None


# NETLIST
def read_connections(path, cells):
    """Load pins of every net and output nets of every instance."""
    statements, instances = read_netlist(path)
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(dict)
    masters = {}
    unknown = set()
    for instance in instances:
        masters[instance["name"]] = instance["master"]
        if instance["master"] not in cells:
            unknown.add(instance["master"])
            continue
        for pin, value in instance["pins"].items():
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                connected = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connected = [(pin, value)]
            for name, net in connected:
                if not net or "'" in net:
                    continue
                record = cell_pin(cells, instance["master"], name)
                if record is not None and record["direction"] == "output":
                    outputs[instance["name"]][name] = clean(net)
                else:
                    loads[clean(net)].append((instance["name"], name))
    return loads, outputs, masters, unknown


def victim_nets(roots, loads, outputs, masters, cells):
    classes = {}
    for kind in CLASSES:
        pending = list(roots[kind])
        while pending:
            net = pending.pop()
            if net in classes:
                continue
            classes[net] = kind
            for instance, pin in loads.get(net, []):
                output = passing_output(cells, masters[instance], pin, PASSING[kind])
                if output and output in outputs[instance]:
                    pending.append(outputs[instance][output])
    return classes


def control_trees(loads, outputs, masters, cells):
    """Every net that reaches a clear, preset, latch enable or clock pin, back
    through combinational cells to a flop, a tie cell or a port, with the
    kinds of pin it reaches, and the kind of each tree's root."""
    driver = {net: instance for instance, pins in outputs.items() for net in pins.values()}
    inputs = collections.defaultdict(list)
    for net, entries in loads.items():
        for instance, _ in entries:
            inputs[instance].append(net)
    # Spare cells, whose outputs load nothing, are left out.
    used = {instance for instance, pins in outputs.items() if any(loads.get(net) for net in pins.values())}
    pending = [(net, kind) for net, entries in loads.items() for instance, pin in entries
               if instance in used and (kind := cells[masters[instance]]["controls"].get(pin))]
    kinds = collections.defaultdict(set)
    roots = {}
    while pending:
        net, kind = pending.pop()
        if kind in kinds[net]:
            continue
        kinds[net].add(kind)
        instance = driver.get(net)
        if instance is None:
            roots[net] = "port"
        elif not inputs[instance]:
            roots[net] = "tie cell"
        elif cells[masters[instance]]["sequential"]:
            roots[net] = "flop"
        else:
            pending += [(source, kind) for source in inputs[instance]]
    return kinds, roots


def describe_trees(roots, kinds, added, loads, outputs, masters, cells):
    """Nets, newly classed nets and control pins below each root of a control tree."""
    driver = {net: instance for instance, pins in outputs.items() for net in pins.values()}
    trees = []
    for root, kind in sorted(roots.items()):
        nets = set()
        pins = collections.Counter()
        pending = [root]
        while pending:
            net = pending.pop()
            if net in nets or net not in kinds:
                continue
            nets.add(net)
            for instance, pin in loads.get(net, []):
                cell = cells[masters[instance]]
                if pin in cell["controls"] and any(loads.get(other) for other in outputs[instance].values()):
                    pins[pin] += 1
                if not cell["sequential"]:
                    pending += list(outputs[instance].values())
        instance = driver.get(root)
        trees.append({"net": root, "kind": kind, "instance": instance or root,
                      "master": masters[instance] if instance else "port", "nets": nets,
                      "added": len(nets & added), "pins": pins})
    return trees


# SPEF
def read_spef(path, victims):
    """Capacitance and resistance scales, the net of every pin, the driver of
    every net, and the connections, capacitances and resistors of the victims."""
    names = {}
    scales = {}
    pin_net = {}
    drivers = {}
    detail = {}
    section = net = record = None

    def node(token):
        head, colon, tail = token.partition(":")
        return clean(names.get(head, head).replace("\\", "")) + colon + tail.replace("\\", "")

    with open(path) as spef_file:
        for line in spef_file:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first in ("*C_UNIT", "*R_UNIT"):
                units = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
                scales[first] = float(words[1]) * units[words[2].upper()]
            elif first in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = first
            elif first == "*D_NET":
                net = node(words[1])
                record = detail.setdefault(net, {"conn": {}, "ground": collections.defaultdict(float),
                                                 "coupling": [], "resistors": []}) if net in victims else None
                section = None
            elif first == "*END":
                section = net = record = None
            elif section == "*NAME_MAP":
                names[first] = words[1]
            elif section == "*CONN" and first in ("*I", "*P"):
                pin = node(words[1])
                pin_net[pin] = net
                if (first, words[2]) in (("*I", "O"), ("*P", "I")):
                    drivers[net] = pin
                if record is not None:
                    record["conn"][pin] = words[2]
            elif record is None:
                continue
            elif section == "*CAP" and len(words) == 3:
                record["ground"][node(words[1])] += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                record["coupling"].append((node(words[1]), node(words[2]), float(words[3])))
            elif section == "*RES" and len(words) == 4:
                record["resistors"].append((node(words[1]), node(words[2]), float(words[3])))
    if len(scales) != 2:
        raise ValueError(f"{path} lacks its *C_UNIT or *R_UNIT line")
    return scales["*C_UNIT"], scales["*R_UNIT"], pin_net, drivers, detail




# FAILING RUN
def spef_name(token, names):
    head, colon, tail = token.partition(":")
    return clean(names.get(head, head).replace("\\", "")) + colon + tail.replace("\\", "")


def add_coupling(source, target, victim, farads):
    """Copy of a SPEF with one more coupling capacitance on the victim, to the
    largest switching neighbour of the victim itself or else of the nearest
    net downstream of it."""
    names = {}
    connections = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    pin_net = {}
    tied = set()
    scale = current = section = None
    victim_key = insert_at = None
    last_number = None
    with open(source) as spef_file:
        for index, line in enumerate(spef_file):
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1e-15, "PF": 1e-12}[words[2].upper()]
            elif first in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = first
                if current == victim_key and first in ("*RES", "*END") and insert_at is None:
                    insert_at = index
            elif first == "*D_NET":
                current = words[1]
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[first] = words[1]
                if victim_key is None and clean(words[1].replace("\\", "")) == victim:
                    victim_key = first
            elif section == "*CONN" and first in ("*I", "*P"):
                pin_net[words[1]] = current
                connections[current].append((first, words[1], words[2]))
                if first == "*I" and words[2] == "O":
                    driven[words[1].split(":")[0]].append(current)
                    if "*D" in words and "tie" in words[words.index("*D") + 1]:
                        tied.add(current)
            elif section == "*CAP" and current == victim_key and first.isdigit():
                last_number = max(last_number or 0, int(first))
    if scale is None or last_number is None or insert_at is None:
        return None

    def driven_by_cell(net):
        return any(kind == "*I" and direction == "O" or kind == "*P" and direction == "I"
                   for kind, _, direction in connections[net])

    # Nets downstream of the victim, nearest first, each with the victim pin that leads to it
    order = [(victim_key, None)]
    reached = {victim_key}
    for net, via in order:
        for kind, pin, direction in connections[net]:
            if kind != "*I" or direction != "I":
                continue
            for following in driven[pin.split(":")[0]]:
                if following not in reached and len(order) < 64:
                    reached.add(following)
                    order.append((following, via or pin))

    couplings = collections.defaultdict(list)
    current = section = None
    with open(source) as spef_file:
        for line in spef_file:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                current = words[1] if words[1] in reached else None
            elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
                section = words[0]
            elif current and section == "*CAP" and len(words) == 4:
                couplings[current].append((float(words[3]), words[1], words[2]))

    def net_of_node(node):
        return pin_net.get(node, node.split(":")[0])

    choice = None
    for net, via in order:
        candidates = []
        for value, first, second in couplings[net]:
            own, other = (first, second) if net_of_node(first) == net else (second, first)
            aggressor = net_of_node(other)
            if aggressor not in reached and aggressor not in tied and driven_by_cell(aggressor):
                candidates.append((value, own, other, aggressor))
        if candidates:
            value, own, other, aggressor = max(candidates)
            choice = (own if net == victim_key else via, other, aggressor, net)
            break
    if choice is None:
        return None
    own, other, aggressor, neighbour = choice
    with open(source) as spef_file, open(target, "w") as copy_file:
        for index, line in enumerate(spef_file):
            if index == insert_at:
                copy_file.write(f"{last_number + 1} {own} {other} {farads / scale:.6g}\n")
            copy_file.write(line)
    return {"own": spef_name(own, names), "other": spef_name(other, names),
            "aggressor": spef_name(aggressor, names), "neighbour": spef_name(neighbour, names)}


# VICTIM MODEL
def resistances(resistors, root, scale):
    """Wire resistance from the driver to every node, along the least resistive path."""
    graph = collections.defaultdict(list)
    for first, second, value in resistors:
        graph[first].append((second, value * scale))
        graph[second].append((first, value * scale))
    distance = {root: 0.0}
    queue = [(0.0, root)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for neighbour, value in graph[node]:
            if length + value < distance.get(neighbour, math.inf):
                distance[neighbour] = length + value
                heapq.heappush(queue, (length + value, neighbour))
    return distance


def net_of(node, pin_net):
    if node in pin_net:
        return pin_net[node]
    head, colon, tail = node.rpartition(":")
    if colon and tail.isdigit():
        return head
    return None if colon else node


def net_model(net, record, corner, receivers, hold, receiver_margins):
    """Linear RC model of one victim net, with the two earlier bounds at every
    receiver and held level, and whatever keeps the model from being built."""
    vdd = corner["vdd"]
    scale_c = corner["scale_c"]
    driver = corner["drivers"][net]
    distance = resistances(record["resistors"], driver, corner["scale_r"])
    lumped = not record["resistors"]
    nodes = {driver: 0}
    problems = []

    # A net without resistors is one node.
    def index(node):
        if lumped:
            return 0
        if node not in distance:
            problems.append(f"node {node} is off the resistor tree")
            return None
        return nodes.setdefault(node, len(nodes))

    resistors = []
    for first, second, value in record["resistors"]:
        ends = (index(first), index(second))
        if None not in ends:
            resistors.append((*ends, max(value * corner["scale_r"], 1e-3)))
    ground = collections.defaultdict(float)
    for node, value in record["ground"].items():
        at = index(node)
        if at is not None and value > 0:
            ground[at] += value * scale_c

    taps = []
    for instance, master, pin, capacitance in receivers:
        node = f"{instance}:{pin}"
        if node not in (record["conn"] if lumped else distance):
            problems.append(f"receiver {instance} {pin} has no node")
            continue
        at = index(node)
        ground[at] += capacitance
        taps.append((instance, master, pin, at, distance.get(node, 0.0)))

    couplings = []
    bridges = []
    for first, second, value in record["coupling"]:
        farads = value * scale_c
        if farads <= 0:
            continue
        own, other = (second, first) if net_of(first, corner["pin_net"]) != net else (first, second)
        aggressor = net_of(other, corner["pin_net"])
        at = index(own)
        if at is None:
            continue
        if aggressor == net:
            far = index(other)
            if far is not None:
                bridges.append((at, far, farads))
            continue
        if aggressor in corner["static"]:
            ground[at] += farads
            continue
        slew = corner["slews"].get(aggressor)
        if slew is None:
            problems.append(f"aggressor {aggressor} has no slew")
            continue
        couplings.append((at, slew / corner["swing"], farads, aggressor, slew, distance.get(own, 0.0)))

    coupled = sum(item[2] for item in couplings)
    grounded = sum(ground.values())
    sharing = vdd * coupled / (coupled + grounded) if coupled else 0.0

    # Devgan's bound as first used, with the aggressor's measured slew as its
    # transition. The shared resistance of receiver i and coupling k is at
    # most the smaller of their two path resistances.
    switching = sorted((position, farads * vdd / slew) for _, _, farads, _, slew, position in couplings)
    positions = [position for position, _ in switching]
    below_current = list(itertools.accumulate([0.0] + [current for _, current in switching]))
    below_product = list(itertools.accumulate([0.0] + [position * current for position, current in switching]))
    rows = []
    for instance, master, pin, at, position in taps:
        split = bisect.bisect_right(positions, position)
        for state in hold:
            devgan = hold[state] * below_current[-1] + below_product[split] + \
                position * (below_current[-1] - below_current[split])
            rows.append({"instance": instance, "master": master, "pin": pin, "node": at, "state": state,
                         "margin": receiver_margins[(master, pin)][state], "sharing": sharing, "devgan": devgan})

    total = grounded + coupled + sum(farads for _, _, farads in bridges)
    aggressors = collections.defaultdict(lambda: [0.0, math.inf])
    for _, ramp, farads, aggressor, _, _ in couplings:
        aggressors[aggressor][0] += farads
        aggressors[aggressor][1] = min(aggressors[aggressor][1], ramp)
    return {"net": net, "resistors": resistors, "ground": dict(ground),
            "couplings": [(at, ramp, farads) for at, ramp, farads, _, _, _ in couplings], "bridges": bridges,
            "taps": taps, "hold": hold, "rows": rows, "problems": problems, "coupled": coupled,
            "grounded": grounded, "wire": max(distance.values()),
            "fastest": min((item[1] for item in couplings), default=math.inf),
            "tau": (max(hold.values()) + max(distance.values())) * total,
            "aggressors": sorted(aggressors.items(), key=lambda item: -item[1][0])[:3]}


# TRANSIENT SOLVE
DECK_ELEMENTS = 30000
SETTLE_TIME_CONSTANTS = 5
STEPS_PER_RAMP = 10
# Ramp lengths are cut down to a grid of 16 steps an octave (at most 4.3%
# shorter), because every distinct corner of a ramp is a breakpoint after
# which the simulator starts again from a small time step.
RAMP_GRID = 16


def transients(hold):
    """One transient for each distinct holding resistance, with the held levels it serves."""
    groups = {}
    for state in hold:
        groups.setdefault(hold[state], []).append(state)
    return [(states[0][0], resistance, states) for resistance, states in groups.items()]


def write_deck(path, title, models, vdd):
    """Deck of independent victim nets, every coupling driven by an ideal ramp
    of its aggressor's length, which nets of the deck share."""
    ramps = {}
    body = []
    probes = []
    for number, model in enumerate(models):
        body.append(f"* {model['net']}")
        for tag, resistance, _ in transients(model["hold"]):
            prefix = f"{number}{tag}_"
            body.append(f"rh{prefix} x{prefix}0 0 {resistance:.6g}")
            for count, (first, second, ohms) in enumerate(model["resistors"]):
                body.append(f"r{prefix}{count} x{prefix}{first} x{prefix}{second} {ohms:.6g}")
            for count, (at, farads) in enumerate(sorted(model["ground"].items())):
                body.append(f"c{prefix}{count} x{prefix}{at} 0 {farads:.6g}")
            for count, (first, second, farads) in enumerate(model["bridges"]):
                body.append(f"cb{prefix}{count} x{prefix}{first} x{prefix}{second} {farads:.6g}")
            for count, (at, ramp, farads) in enumerate(model["couplings"]):
                grid = math.floor(math.log2(ramp * 1e12) * RAMP_GRID)
                source = ramps.setdefault(grid, f"ramp{len(ramps)}")
                body.append(f"cc{prefix}{count} x{prefix}{at} {source} {farads:.6g}")
            for at in sorted({tap[3] for tap in model["taps"]}):
                probes.append((number, tag, at))
    # Every ramp ends at the same instant. For a victim of one time constant
    # each coupling's share peaks where its ramp ends, so this is the worst
    # alignment; ramps that start together would let the slow ones lag.
    lengths = {grid: 2 ** (grid / RAMP_GRID) * 1e-12 for grid in ramps}
    end = max(lengths.values(), default=0.0)
    step = min(lengths.values(), default=1e-11) / STEPS_PER_RAMP
    stop = end + SETTLE_TIME_CONSTANTS * max(model["tau"] for model in models)
    lines = [title, ".options klu"]
    for grid, name in sorted(ramps.items()):
        start = end - lengths[grid]
        points = f"0 0 {end:.6g} {vdd}" if start < step else f"0 0 {start:.6g} 0 {end:.6g} {vdd}"
        lines.append(f"v{name} {name} 0 pwl({points})")
    lines += body
    saved = [f"v(x{number}{tag}_{at})" for number, tag, at in probes]
    lines += [".save " + " ".join(saved[start:start + 16]) for start in range(0, len(saved), 16)]
    lines += [".control", f"tran {step:.4g} {stop:.4g} 0 {step:.4g} uic", "let last = length(time) - 1"]
    for number, tag, at in probes:
        lines += [f"let peak = vecmax(v(x{number}{tag}_{at}))", f"let final = v(x{number}{tag}_{at})[last]",
                  f"echo probe {number} {tag} {at} $&peak $&final"]
    lines += ["echo transient done", "quit", ".endc", ".end"]
    with open(path, "w") as deck_file:
        deck_file.write("\n".join(lines) + "\n")


def run_deck(path, environment):
    """Peak and final voltage of every probe of a deck, or the reason there are none."""
    folder, name = os.path.split(path)
    try:
        run = subprocess.run(["ngspice", "-b", name], cwd=folder, env=environment, capture_output=True,
                             text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"ngspice did not finish: {error}"
    with open(path.replace(".cir", ".log"), "w") as log_file:
        log_file.write(run.stdout + run.stderr)
    values = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "probe":
            try:
                values[(int(words[1]), words[2], int(words[3]))] = (float(words[4]), float(words[5]))
            except ValueError:
                continue
    # A failed probe leaves the previous value in place, so one error fails the deck.
    complaints = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"\s*(error|warning)", line, re.I)]
    if run.returncode != 0 or "transient done" not in run.stdout or complaints:
        return values, f"ngspice exit {run.returncode}, {len(complaints)} errors, log in {path.replace('.cir', '.log')}"
    return values, None


def solve(models, vdd, folder, title, jobs):
    """Fill the peak at every receiver row of every model from batched
    transients, and mark the models whose transient fails."""
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if re.match(r"deck\d+\.(cir|log)$", name):
            os.remove(os.path.join(folder, name))
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    batches = []
    batch = []
    size = 0
    for model in sorted(models, key=lambda item: item["tau"]):
        elements = len(transients(model["hold"])) * (1 + len(model["resistors"]) + len(model["ground"]) +
                                                    len(model["couplings"]) + len(model["bridges"]))
        if batch and size + elements > DECK_ELEMENTS:
            batches.append(batch)
            batch, size = [], 0
        batch.append(model)
        size += elements
    if batch:
        batches.append(batch)

    decks = []
    for number, batch in enumerate(batches):
        path = os.path.join(folder, f"deck{number}.cir")
        write_deck(path, f"{title}, deck {number} of {len(batches)}", batch, vdd)
        decks.append((path, batch))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda deck: run_deck(deck[0], environment), decks))

    for (path, batch), (values, error) in zip(decks, results):
        for number, model in enumerate(batch):
            if error:
                model["problems"].append(f"transient failed, {error}")
            peaks = {}
            for tag, _, states in transients(model["hold"]):
                for at in sorted({tap[3] for tap in model["taps"]}):
                    value = (values or {}).get((number, tag, at))
                    if value is None:
                        model["problems"].append(f"transient in {path} gave no result at node {at}")
                        continue
                    peak, final = value
                    if final > 0.05 * peak + 1e-4 * vdd:
                        model["problems"].append(f"glitch at node {at} in {path} has not decayed "
                                                 f"({final:.4f} V of {peak:.4f} V at the end)")
                    for state in states:
                        peaks[(state, at)] = peak
            for row in model["rows"]:
                row["peak"] = peaks.get((row["state"], row["node"]), math.nan)
                row["slack"] = row["margin"] - row["peak"]
    return len(decks)


def constant_levels(loads, outputs, masters, cells):
    """Level of every net that never switches: the outputs of cells without
    inputs, such as tie cells, and of cells whose inputs are all constant."""
    inputs = collections.defaultdict(dict)
    for net, entries in loads.items():
        for instance, pin in entries:
            inputs[instance][pin] = net
    levels = {}
    pending = [instance for instance in outputs if instance not in inputs]
    waiting = collections.defaultdict(list)
    for instance, pins in inputs.items():
        for net in pins.values():
            waiting[net].append(instance)
    while pending:
        instance = pending.pop()
        cell = cells[masters[instance]]
        if cell["sequential"] or any(net not in levels for net in inputs[instance].values()):
            continue
        values = {pin: levels[net] for pin, net in inputs[instance].items()}
        if set(values) != {pin for pin, record in cell["pins"].items() if record["direction"] == "input"}:
            continue
        for pin, net in outputs[instance].items():
            function = cell["pins"][pin]["function"]
            level = evaluate(function, values) if function else None
            if level is not None and net not in levels:
                levels[net] = level
                pending += waiting[net]
    return levels


# TIMER
def read_slews(path, settings):
    """Fastest transition in seconds at the driver of every net."""
    slews = {}
    with open(path) as slews_file:
        for line in slews_file:
            words = line.split()
            values = [float(word) for word in words[2:4] if re.match(r"^[0-9.eE+-]+$", word)]
            if len(values) == 2 and min(values) > 0:
                net = clean(words[0])
                slews[net] = min(slews.get(net, math.inf), min(values) * settings["time"])
    return slews


def driving_cells(path):
    """Library cell and pin that the written constraints put at each input port."""
    cells = {}
    with open(path) as sdc_file:
        for line in sdc_file:
            match = re.match(r"set_driving_cell .*-lib_cell (\S+) .*-pin \{?(\w+)\}? .*\[get_ports \{?([^}\]]+)\}?\]", line)
            if match:
                for port in match.group(3).split():
                    cells[clean(port)] = (match.group(1), match.group(2))
    return cells


def check(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    corners = [("slow", args.slow_libs, args.slow_spef, args.slow_section),
               ("fast", args.fast_libs, args.fast_spef, args.fast_section)]
    missing = [path for path in [args.netlist, *args.sdc] + [path for corner in corners for path in corner[1]] +
               [corner[2] for corner in corners] if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL crosstalk noise: no input file {path}")
    if missing:
        return 1
    if shutil.which("ngspice") is None:
        print("FAIL crosstalk noise: ngspice is not installed")
        return 1

    # VICTIM NETS
    libraries = {name: read_library(paths) for name, paths, _, _ in corners}
    cells = libraries["slow"][0]
    loads, outputs, masters, unknown = read_connections(args.netlist, cells)
    for master in sorted(unknown):
        print(f"FAIL crosstalk noise: cell {master} of the netlist is in no library")
    roots = {"clock": args.clock, "reset": args.reset, "test": args.test}
    for kind in CLASSES:
        for root in roots[kind]:
            if root not in loads:
                print(f"FAIL crosstalk noise: {kind} root {root} is no net of the netlist")
                unknown.add(root)
    if unknown:
        return 1
    classes = victim_nets(roots, loads, outputs, masters, cells)

    # Nets that reach a clear, preset, latch enable or clock pin and no root
    # above join the reset class, or the clock class when they reach no clear
    # or preset.
    kinds, tree_roots = control_trees(loads, outputs, masters, cells)
    added = set()
    for net, found in kinds.items():
        if net not in classes:
            classes[net] = "reset" if "reset" in found else "clock"
            added.add(net)
    levels = constant_levels(loads, outputs, masters, cells)
    trees = describe_trees(tree_roots, kinds, added, loads, outputs, masters, cells)
    for tree in trees:
        if tree["added"]:
            print(f"new victims: {tree['added']} nets below the {tree['kind']} {tree['instance']} ({tree['master']}), "
                  "reaching " + ", ".join(f"{count} {pin}" for pin, count in sorted(tree["pins"].items())) + " pins")
    receivers = {net: [(instance, masters[instance], pin) for instance, pin in loads.get(net, [])] for net in classes}
    pins = sorted({(master, pin) for entries in receivers.values() for _, master, pin in entries})
    print("victim nets: " + ", ".join(f"{sum(1 for kind in classes.values() if kind == name)} {name}"
                                       for name in CLASSES) + f", {len(pins)} receiving cell pins")

    # RECEIVER MARGINS
    spice_pins = {(master, pin): re.sub(r"\[(\d+)\]$", r"<\1>", pin) for master, pin in pins}
    spice_corners = [{"name": name, "section": section, "vdd": libraries[name][1]["voltage"],
                      "temperature": libraries[name][1]["temperature"]} for name, _, _, section in corners]
    records = margins({(master, spice_pins[(master, pin)]) for master, pin in pins}, spice_corners,
                      args.margin_cache, args.kit, 4)
    by_pin = {(record["cell"], record["pin"], record["corner"]): record for record in records}
    table = {}
    failed = 0
    for name, _, _, _ in corners:
        table[name] = {}
        for master, pin in pins:
            record = by_pin.get((master, spice_pins[(master, pin)], name), {"error": "not swept"})
            if "error" in record:
                print(f"FAIL noise margin of {master} {pin} at {name}: {record['error']}")
                failed += 1
                continue
            table[name][(master, pin)] = {"low": record["vil"], "high": record["vdd"] - record["vih"],
                                          "vil": record["vil"], "vih": record["vih"]}
    if failed:
        return 1
    write_margins(os.path.join(args.out, "margins.txt"), table, spice_corners)

    # TIE CELL HOLDING
    # A tie cell has no timing tables, so the resistance that holds its net is
    # swept in ngspice from the kit's netlist of the cell.
    driver_pins = {net: (instance, pin) for instance, pins_out in outputs.items() for pin, net in pins_out.items()}
    ties = {}
    for net in classes:
        instance, pin = driver_pins.get(net, (None, None))
        if instance and not any(record["direction"] == "input" for record in cells[masters[instance]]["pins"].values()):
            if net not in levels:
                print(f"FAIL crosstalk noise: {masters[instance]} {instance} has no inputs and no constant function")
                return 1
            ties[net] = (masters[instance], pin, levels[net])
    tie_ohms = {}
    for record in holdings(set(ties.values()), spice_corners, args.kit, os.path.join(args.out, "holding")):
        if "error" in record:
            print(f"FAIL holding resistance of {record['cell']} {record['pin']} at {record['corner']}: "
                  f"{record['error']}")
            return 1
        tie_ohms[(record["cell"], record["pin"], record["corner"])] = record["ohms"]
        print(f"holding resistance of {record['cell']} {record['pin']} at {record['corner']}: "
              f"{record['ohms']:.0f} ohm")

    # CORNERS
    worst = {}
    bounded_over = set()
    notes = []
    for name, libs, spef, section in corners:
        cells_at, settings = libraries[name]
        timer_dir = os.path.join(args.out, name)
        os.makedirs(timer_dir, exist_ok=True)
        environment = dict(os.environ, NOISE_OUT=timer_dir, NOISE_LIBS=" ".join(libs), NOISE_NETLIST=args.netlist,
                           NOISE_SPEF=spef, NOISE_SDC=" ".join(args.sdc), DESIGN_NAME=args.design)
        with open(os.path.join(timer_dir, "timer.log"), "w") as log:
            try:
                code = subprocess.run(shlex.split(args.timer), env=environment, stdout=log,
                                      stderr=subprocess.STDOUT).returncode
            except OSError as error:
                code = str(error)
        slews_path = os.path.join(timer_dir, "slews.txt")
        if code != 0 or not os.path.isfile(slews_path):
            print(f"FAIL crosstalk noise: timer exit {code} at {name}, log in {timer_dir}/timer.log")
            return 1
        slews = read_slews(slews_path, settings)
        ports = driving_cells(os.path.join(timer_dir, "constraints.sdc"))
        scale_c, scale_r, pin_net, drivers, detail = read_spef(spef, set(classes))
        static = set(levels)
        corner = {"name": name, "vdd": settings["voltage"], "scale_c": scale_c, "scale_r": scale_r,
                  "pin_net": pin_net, "drivers": drivers, "slews": slews, "static": static,
                  "swing": settings["slew_upper"] - settings["slew_lower"]}
        print(f"{name}: {settings['voltage']:.2f} V, {settings['temperature']:.0f} C, SPEF capacitance unit "
              f"{scale_c * 1e12:.3f} pF, {len(slews)} driver slews, {len(static)} constant nets")

        # VICTIM MODELS
        models = []
        for net, kind in sorted(classes.items()):
            if net not in detail:
                print(f"FAIL crosstalk noise: {kind} net {net} is not in {spef}")
                failed += 1
                continue
            driver = drivers.get(net)
            if driver is None:
                print(f"FAIL crosstalk noise: {kind} net {net} has no driver in {spef}")
                failed += 1
                continue
            if ":" in driver:
                instance, pin = driver.rsplit(":", 1)
                holder = (masters.get(instance), pin)
            else:
                holder = ports.get(driver)
            if net in ties:
                hold = {STATES[ties[net][2]]: tie_ohms[(*ties[net][:2], name)]}
            else:
                hold = {state: holding_resistance(cells_at, settings, *holder, state) if holder else None
                        for state in STATES}
            # A constant net is judged at its own level only.
            if net in levels:
                hold = {state: value for state, value in hold.items() if state == STATES[levels[net]]}
            if not hold or None in hold.values():
                print(f"FAIL crosstalk noise: no holding resistance for {net} driven by {driver} at {name}")
                failed += 1
                continue
            entries = [(instance, master, pin, (cell_pin(cells_at, master, pin) or {}).get("capacitance", 0.0)
                        * settings["capacitance"]) for instance, master, pin in receivers[net]]
            model = net_model(net, detail[net], corner, entries, hold, table[name])
            model.update(kind=kind, corner=name, driver=f"{holder[0]} ({driver})")
            if model["problems"]:
                print(f"FAIL crosstalk noise: {kind} net {net} at {name}: {model['problems'][0]}")
                failed += 1
                continue
            models.append(model)

        # TRANSIENTS
        solving = time.time()
        decks = solve(models, settings["voltage"], os.path.join(args.out, name, "transient"),
                      f"glitch on victim nets of {args.design} at {name}", 4)
        notes.append(f"{name}: {len(models)} nets in {decks} decks, transients {time.time() - solving:.0f} s")
        print(notes[-1])
        for model in models:
            if model["problems"]:
                print(f"FAIL crosstalk noise: {model['kind']} net {model['net']} at {name}: {model['problems'][0]}")
                failed += 1
                continue
            for row in model["rows"]:
                row.update(net=model["net"], corner=name, model=model)
                if row["margin"] < min(row["sharing"], row["devgan"]):
                    bounded_over.add(model["net"])
                if model["net"] not in worst or row["slack"] < worst[model["net"]]["slack"]:
                    worst[model["net"]] = row

    # REPORT
    report = os.path.join(args.out, "glitch.txt")
    code, over, complete = write_report(report, classes, worst, bounded_over, trees, notes)
    print(f"report in {report}, run time {time.time() - started:.0f} s")
    if failed or not complete:
        return 1
    print(f"SUMMARY crosstalk-noise: {sum(count for count, _ in over.values())} of "
          f"{sum(total for _, total in over.values())} nets over their margin (" +
          ", ".join(f"{kind} {over[kind][0]} of {over[kind][1]}" for kind in CLASSES) + ")")
    return code


def write_margins(path, table, corners):
    with open(path, "w") as margins_file:
        margins_file.write("Noise margins of the first stage of each receiving pin, from DC sweeps\n")
        for corner in corners:
            margins_file.write(f"{corner['name']}: section {corner['section']}, {corner['vdd']:.2f} V, "
                               f"{corner['temperature']:.0f} C\n")
        margins_file.write(f"\n{'cell':34s} {'pin':10s} {'corner':6s} {'VIL':>6s} {'VIH':>6s} "
                           f"{'low margin':>10s} {'high margin':>11s}\n")
        for corner in corners:
            for (master, pin), entry in sorted(table[corner["name"]].items()):
                margins_file.write(f"{master:34s} {pin:10s} {corner['name']:6s} {entry['vil']:6.3f} "
                                   f"{entry['vih']:6.3f} {entry['low']:10.3f} {entry['high']:11.3f}\n")


def describe(row):
    return (f"{row['net']} at {row['corner']} held {row['state']}: glitch {row['peak']:.3f} V against "
            f"{row['margin']:.3f} V of {row['master']} {row['pin']} ({row['instance']}), slack {row['slack']:.3f} V")


def diagnosis(row):
    model = row["model"]
    hold = model["hold"][row["state"]]
    load = model["coupled"] + model["grounded"]
    aggressors = ", ".join(f"{name} {farads * 1e15:.1f} fF {ramp * 1e12:.0f} ps"
                           for name, (farads, ramp) in model["aggressors"])
    return (f"driver {model['driver']}, holding {hold:.0f} ohm, coupling {model['coupled'] * 1e15:.1f} fF, "
            f"ground {model['grounded'] * 1e15:.1f} fF, holding RC {hold * load * 1e12:.0f} ps against a "
            f"{model['fastest'] * 1e12:.0f} ps ramp, wire {model['wire']:.0f} ohm; largest aggressors {aggressors}")


def coupling_share(model):
    return model["coupled"] / (model["coupled"] + model["grounded"])


def write_report(path, classes, worst, bounded_over, trees, notes):
    """Report lines and verdicts; returns the exit code, the nets over their
    margin by class and whether every victim has a result."""
    code = 0
    over = {}
    complete = True
    header = (f"  {'net':44s} {'corner':6s} {'held':4s} {'receiver':44s} {'glitch':>7s} {'margin':>7s} "
              f"{'slack':>7s} {'coupling':>8s} {'sharing':>8s} {'resistive':>9s}")
    lines = ["Peak glitch from a transient of each victim net's RC model, in volts, with the charge-sharing",
             "and resistive bounds of the first check beside it. Coupling is the share of the net's",
             "capacitance that couples to switching nets. Aggressor slews come from a timing run with every",
             "coupling grounded at factor 0, which slightly overstates their speed.", ""]
    for kind in CLASSES:
        rows = sorted((row for net, row in worst.items() if classes[net] == kind), key=lambda row: row["slack"])
        count = sum(1 for name in classes.values() if name == kind)
        failing = [row for row in rows if row["slack"] < 0]
        over[kind] = (len(failing), count)
        complete = complete and len(rows) == count
        earlier = sum(1 for net in bounded_over if classes[net] == kind)
        lines.append(f"{kind.upper()} NETS: {count} checked, {count - len(rows)} without a result, "
                     f"{len(failing)} over margin ({earlier} on the smaller of the two bounds)")
        lines.append(header)
        for row in rows[:20]:
            receiver = f"{row['instance']} {row['pin']}"
            lines.append(f"  {row['net']:44s} {row['corner']:6s} {row['state']:4s} {receiver:44s} "
                         f"{row['peak']:7.3f} {row['margin']:7.3f} {row['slack']:7.3f} "
                         f"{100 * coupling_share(row['model']):7.0f}% {row['sharing']:8.3f} {row['devgan']:9.3f}")
        shares = ""
        if failing:
            values = sorted(100 * coupling_share(row["model"]) for row in failing)
            shares = f", coupling {values[0]:.0f} to {values[-1]:.0f}% of their capacitance"
            lines.append(f"  over margin{shares}:")
        for row in failing:
            lines.append(f"  {describe(row)}")
            lines.append(f"    {diagnosis(row)}")
            print(f"FAIL glitch on {row['net']} ({kind}) at {row['corner']} held {row['state']}: "
                  f"{row['peak']:.3f} V over the margin {row['margin']:.3f} V of {row['master']} {row['pin']} "
                  f"at {row['instance']}")
        lines.append("")
        if not rows:
            print(f"FAIL crosstalk noise: no {kind} net with a result")
            code = 1
            continue
        print(f"crosstalk_noise_{kind}_nets {count}")
        print(f"crosstalk_noise_{kind}_over_margin {len(failing)}")
        print(f"crosstalk_noise_{kind}_worst_slack_v {rows[0]['slack']:.3f}")
        print(f"{'FAIL' if failing else 'PASS'} crosstalk noise on {count} {kind} nets, {len(failing)} over margin"
              f"{shares}; worst {describe(rows[0])}")
        code = code or (1 if failing else 0)

    lines.append("CONTROL TREES WITH NETS IN NO OTHER CLASS")
    lines.append(f"  {'root':44s} {'driver':20s} {'nets':>6s} {'new':>6s} {'over':>5s}  control pins")
    for tree in trees:
        if not tree["added"]:
            continue
        failing = sum(1 for net in tree["nets"] if net in worst and worst[net]["slack"] < 0)
        pins = ", ".join(f"{count} {pin}" for pin, count in sorted(tree["pins"].items()))
        lines.append(f"  {tree['instance']:44s} {tree['master']:20s} {len(tree['nets']):6d} {tree['added']:6d} "
                     f"{failing:5d}  {pins}")
    lines += [""] + notes
    with open(path, "w") as report_file:
        report_file.write("\n".join(lines) + "\n")
    return code, over, complete


def couple(args):
    copies = []
    for source, target in ((args.slow_spef, args.slow_out), (args.fast_spef, args.fast_out)):
        if not os.path.isfile(source):
            print(f"FAIL crosstalk noise: no input file {source}")
            return 1
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        added = add_coupling(source, target, args.net, args.farads)
        if added is None:
            print(f"FAIL crosstalk noise: no switching neighbour of {args.net} in {source}")
            return 1
        copies.append(added)
    added = copies[0]
    print(f"added {args.farads * 1e15:.0f} fF between {added['own']} of {args.net} and {added['other']} of "
          f"{added['aggressor']}, the largest aggressor of {added['neighbour']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--design", required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--sdc", nargs="+", required=True)
    run.add_argument("--slow-libs", nargs="+", required=True)
    run.add_argument("--fast-libs", nargs="+", required=True)
    run.add_argument("--slow-spef", required=True)
    run.add_argument("--fast-spef", required=True)
    run.add_argument("--slow-section", required=True, help="section of the kit's MOS corner library")
    run.add_argument("--fast-section", required=True)
    run.add_argument("--clock", nargs="+", required=True, help="clock ports")
    run.add_argument("--reset", nargs="+", required=True, help="reset ports and synchronizer outputs")
    run.add_argument("--test", nargs="+", required=True, help="test control ports")
    run.add_argument("--timer", required=True, help="command that runs glitch_slews.tcl")
    run.add_argument("--kit", required=True)
    run.add_argument("--margin-cache", required=True)
    run.add_argument("--out", required=True)
    fault = commands.add_parser("couple")
    fault.add_argument("--net", required=True)
    fault.add_argument("--farads", type=float, required=True)
    fault.add_argument("--slow-spef", required=True)
    fault.add_argument("--fast-spef", required=True)
    fault.add_argument("--slow-out", required=True)
    fault.add_argument("--fast-out", required=True)
    args = parser.parse_args()
    sys.exit(check(args) if args.command == "check" else couple(args))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

TRANSISTORS = {"sg13_lv_nmos": "n", "sg13_lv_pmos": "p"}
KEPT_PARAMETERS = {"w", "l", "ng", "m", "ad", "as", "pd", "ps"}
SWEEP_POINTS = 600


def is_supply(node):
    return re.match(r"(VDD|VSS)\w*!?$", node, re.I) is not None


# KIT NETLISTS
def read_subcircuits(path):
    """Subcircuits of a SPICE or CDL file: ports, transistors and instances."""
    lines = []
    with open(path) as netlist_file:
        for line in netlist_file:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            elif line.strip() and not line.startswith("*"):
                lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"ports": words[2:], "transistors": [], "instances": []}
            subcircuits[words[1]] = current
        elif keyword == ".ends":
            current = None
        elif current is None or keyword[0] not in "xm":
            continue
        elif "/" in words:
            split = words.index("/")
            current["instances"].append((words[0], words[1:split], words[split + 1]))
        else:
            nodes = [word for word in words[1:] if "=" not in word]
            parameters = dict(word.lower().split("=", 1) for word in words[1:] if "=" in word)
            if len(nodes) == 5 and nodes[4] in TRANSISTORS:
                kept = {key: value for key, value in parameters.items() if key in KEPT_PARAMETERS}
                current["transistors"].append((words[0], nodes[:4], nodes[4], kept))
            elif keyword[0] == "x" and nodes[-1] not in ("dantenna", "dpantenna"):
                current["instances"].append((words[0], nodes[:-1], nodes[-1]))
    return subcircuits


def flatten(subcircuits, name):
    """Transistors of a cell with hierarchical node names; ports keep their own names."""
    flat = []

    def expand(cell, prefix, mapping):
        definition = subcircuits[cell]
        for device, nodes, model, parameters in definition["transistors"]:
            flat.append((prefix + device, [mapping.get(node, prefix + node) for node in nodes], model, parameters))
        for instance, nodes, child in definition["instances"]:
            if child not in subcircuits:
                raise KeyError(f"{cell} uses {child}, which the netlist does not define")
            ports = subcircuits[child]["ports"]
            if len(ports) != len(nodes):
                raise ValueError(f"{prefix}{instance} has {len(nodes)} nodes for {len(ports)} ports of {child}")
            inner = {port: mapping.get(node, prefix + node) for port, node in zip(ports, nodes)}
            expand(child, prefix + instance + ".", inner)

    top = subcircuits[name]["ports"]
    expand(name, "", {port: port for port in top})
    return flat


# FIRST STAGE
def channel_groups(transistors):
    """Channel-connected groups: transistor indices joined through drain and source."""
    parent = list(range(len(transistors)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_node = {}
    for index, (_, (drain, gate, source, bulk), _, _) in enumerate(transistors):
        for node in (drain, source):
            if not is_supply(node):
                if node in by_node:
                    parent[find(index)] = find(by_node[node])
                else:
                    by_node[node] = index
    groups = {}
    for index in range(len(transistors)):
        groups.setdefault(find(index), []).append(index)
    return list(groups.values())


def describe_groups(transistors, ports):
    gated = {}
    for index, (_, (drain, gate, source, bulk), _, _) in enumerate(transistors):
        gated.setdefault(gate, set()).add(index)
    groups = []
    for members in channel_groups(transistors):
        nodes = {node for index in members for node in (transistors[index][1][0], transistors[index][1][2])
                 if not is_supply(node)}
        gates = {transistors[index][1][1] for index in members}
        outputs = sorted(node for node in nodes if node in gated or node in ports)
        groups.append({"members": members, "nodes": nodes, "gates": gates, "outputs": outputs})
    return groups


def inverter_input(group, transistors):
    """The input node when a group is one plain inverter, else None."""
    if len(group["members"]) != 2 or len(group["gates"]) != 1:
        return None
    kinds = sorted(TRANSISTORS[transistors[index][2]] for index in group["members"])
    rails = all(is_supply(transistors[index][1][0]) or is_supply(transistors[index][1][2])
                for index in group["members"])
    return next(iter(group["gates"])) if kinds == ["n", "p"] and rails else None


def first_stages(transistors, ports, pin):
    """Each group that the pin gates, with the groups that follow the pin alone
    and the side inputs that are held, free or tied as the complement of another."""
    groups = describe_groups(transistors, ports)
    producer = {}
    for group in groups:
        for node in group["nodes"]:
            producer[node] = group
    following = {pin}
    changed = True
    while changed:
        changed = False
        for group in groups:
            if group["gates"] <= following and not set(group["outputs"]) <= following:
                following.update(group["outputs"])
                changed = True
    stages = []
    for group in groups:
        if pin not in group["gates"]:
            continue
        included = [group]
        pending = [node for node in group["gates"] if node != pin and node in following]
        while pending:
            node = pending.pop()
            source = producer.get(node)
            if source is None or source in included:
                continue
            included.append(source)
            pending.extend(gate for gate in source["gates"] if gate != pin and gate in following)
        inside = {node for part in included for node in part["nodes"]}
        held = sorted({gate for part in included for gate in part["gates"]} - following - inside)
        tied = {}
        for node in held:
            source = producer.get(node)
            origin = inverter_input(source, transistors) if source else None
            if origin in held and origin not in tied and node != origin:
                tied[node] = origin
        free = [node for node in held if node not in tied]
        outputs = [node for node in group["outputs"] if node != pin]
        stages.append({"included": included, "free": free, "tied": tied, "outputs": outputs})
    return stages


# DECKS
def write_deck(cell, pin, corner, stages, transistors):
    """One DC sweep of the pin over every combination of held side inputs."""
    supply = corner["vdd"]
    names = {}

    def node_name(node, copy):
        if is_supply(node):
            return "0" if node.upper().startswith("VSS") else "vdd"
        if node == pin:
            return "pin"
        key = (copy, node)
        if key not in names:
            names[key] = f"n{len(names)}"
        return names[key]

    lines = [f"{cell} {pin} first stage at {corner['name']}",
             f".lib cornerMOSlv.lib {corner['section']}",
             f".temp {corner['temperature']}",
             f"vsupply vdd 0 {supply}",
             "vpin pin 0 0"]
    observed = []
    copy = 0
    for stage_index, stage in enumerate(stages):
        for levels in itertools.product((0, 1), repeat=len(stage["free"])):
            value = dict(zip(stage["free"], levels))
            for node, origin in stage["tied"].items():
                value[node] = 1 - value[origin]
            for node, level in sorted(value.items()):
                lines.append(f"vhold{copy}_{node_name(node, copy)} {node_name(node, copy)} 0 {supply * level}")
            for part in stage["included"]:
                for index in part["members"]:
                    _, nodes, model, parameters = transistors[index]
                    terminals = " ".join(node_name(node, copy) for node in nodes)
                    settings = " ".join(f"{key}={parameters[key]}" for key in sorted(parameters))
                    lines.append(f"x{copy}_{index} {terminals} {model} {settings}")
            for node in stage["outputs"]:
                observed.append({"stage": stage_index, "levels": {k: value[k] for k in sorted(value)},
                                 "output": node, "node": node_name(node, copy)})
            copy += 1
    step = supply / SWEEP_POINTS
    lines += [".control",
              f"dc vpin 0 {supply} {step:.6g}",
              "wrdata sweep.txt " + " ".join(f"v({item['node']})" for item in observed),
              "quit",
              ".endc",
              ".end"]
    return "\n".join(lines) + "\n", observed


def unity_gain_points(inputs, outputs):
    """Lowest and highest input at which the transfer's gain reaches one."""
    crossing = []
    for index in range(1, len(inputs) - 1):
        gain = (outputs[index + 1] - outputs[index - 1]) / (inputs[index + 1] - inputs[index - 1])
        if abs(gain) >= 1.0:
            crossing.append(inputs[index])
    return (crossing[0], crossing[-1]) if crossing else None


def read_sweep(path, count):
    inputs = []
    columns = [[] for _ in range(count)]
    with open(path) as sweep_file:
        for line in sweep_file:
            values = [float(word) for word in line.split()]
            if len(values) != 2 * count:
                raise ValueError(f"{path}: {len(values)} columns, {2 * count} expected")
            inputs.append(values[0])
            for index in range(count):
                columns[index].append(values[2 * index + 1])
    return inputs, columns


def sweep(cell, pin, corner, subcircuits, cache, environment):
    """Margin record of one cell pin at one corner, from the cache when its deck is unchanged."""
    record = {"cell": cell, "pin": pin, "corner": corner["name"], "section": corner["section"],
              "temperature": corner["temperature"], "vdd": corner["vdd"]}
    transistors = flatten(subcircuits, cell)
    stages = first_stages(transistors, set(subcircuits[cell]["ports"]), pin)
    if not stages:
        return dict(record, error="no transistor gate on the pin")
    deck, observed = write_deck(cell, pin, corner, stages, transistors)
    record["deck_sha256"] = hashlib.sha256(deck.encode()).hexdigest()
    folder = os.path.join(cache, corner["name"], f"{cell}.{pin}")
    record_path = os.path.join(folder, "margin.json")
    if os.path.exists(record_path):
        with open(record_path) as record_file:
            cached = json.load(record_file)
        if cached.get("deck_sha256") == record["deck_sha256"] and "error" not in cached:
            return cached

    # Each run has a folder of its own, so that layouts checked at the same
    # time never share a deck.
    work = f"{folder}.run{os.getpid()}"
    os.makedirs(work, exist_ok=True)
    shutil.copy(os.path.join(cache, ".spiceinit"), work)
    with open(os.path.join(work, "sweep.cir"), "w") as deck_file:
        deck_file.write(deck)
    try:
        run = subprocess.run(["ngspice", "-b", "sweep.cir"], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=600)
        code = run.returncode
        with open(os.path.join(work, "sweep.log"), "w") as log_file:
            log_file.write(run.stdout + run.stderr)
    except (OSError, subprocess.TimeoutExpired) as error:
        return dict(record, error=f"ngspice did not run: {error}")
    results = os.path.join(work, "sweep.txt")
    if code != 0 or not os.path.exists(results):
        return dict(record, error=f"ngspice exit {code}, see {work}/sweep.log")
    inputs, columns = read_sweep(results, len(observed))
    sensitive = []
    for item, outputs in zip(observed, columns):
        if abs(outputs[0] - outputs[-1]) < 0.5 * corner["vdd"]:
            continue
        points = unity_gain_points(inputs, outputs)
        sensitive.append(dict(item, vil=points[0] if points else None, vih=points[1] if points else None))
    decided = [item for item in sensitive if item["vil"] is not None]
    if len(decided) < len(sensitive) or not decided:
        return dict(record, error=f"{len(sensitive) - len(decided)} of {len(sensitive)} sensitizing combinations "
                    f"never reach a gain of one, see {work}")
    lowest = min(decided, key=lambda item: item["vil"])
    highest = max(decided, key=lambda item: item["vih"])
    record.update(vil=round(lowest["vil"], 4), vih=round(highest["vih"], 4), low_case=lowest, high_case=highest,
                  combinations=len(observed), sensitizing=len(sensitive))
    os.makedirs(folder, exist_ok=True)
    for name in ("sweep.cir", "sweep.log", "sweep.txt", ".spiceinit"):
        os.replace(os.path.join(work, name), os.path.join(folder, name))
    os.rmdir(work)
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as record_file:
        json.dump(record, record_file, indent=1)
    os.replace(temporary, record_path)
    return record


def holding_sweep(cell, pin, level, corner, subcircuits, out, environment):
    """Largest ratio of the pull from the held rail to the current that the
    output of a cell without inputs, such as a tie cell, sinks or sources."""
    supply = corner["vdd"]
    record = {"cell": cell, "pin": pin, "corner": corner["name"], "level": level}
    names = {}

    def node_name(node):
        if is_supply(node):
            return "0" if node.upper().startswith("VSS") else "vdd"
        if node == pin:
            return "out"
        return names.setdefault(node, f"n{len(names)}")

    held = supply if level else 0.0
    pulled = supply / 2
    lines = [f"{cell} {pin} held {'high' if level else 'low'} at {corner['name']}",
             f".lib cornerMOSlv.lib {corner['section']}",
             f".temp {corner['temperature']}",
             f"vsupply vdd 0 {supply}",
             f"vforce out 0 {held}"]
    for index, (_, nodes, model, parameters) in enumerate(flatten(subcircuits, cell)):
        settings = " ".join(f"{key}={parameters[key]}" for key in sorted(parameters))
        lines.append(f"x{index} {' '.join(node_name(node) for node in nodes)} {model} {settings}")
    step = (pulled - held) / SWEEP_POINTS
    lines += [".control", f"dc vforce {held} {pulled} {step:.6g}", "wrdata hold.txt i(vforce)", "quit",
              ".endc", ".end"]
    deck = "\n".join(lines) + "\n"
    folder = os.path.join(out, corner["name"], f"{cell}.{pin}")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(out, ".spiceinit"), folder)
    with open(os.path.join(folder, "hold.cir"), "w") as deck_file:
        deck_file.write(deck)
    try:
        run = subprocess.run(["ngspice", "-b", "hold.cir"], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return dict(record, error=f"ngspice did not run: {error}")
    with open(os.path.join(folder, "hold.log"), "w") as log_file:
        log_file.write(run.stdout + run.stderr)
    results = os.path.join(folder, "hold.txt")
    if run.returncode != 0 or not os.path.exists(results):
        return dict(record, error=f"ngspice exit {run.returncode}, see {folder}/hold.log")
    ratios = []
    with open(results) as results_file:
        for line in results_file:
            try:
                voltage, current = (float(word) for word in line.split()[:2])
            except ValueError:
                return dict(record, error=f"unreadable line {line.strip()!r} in {results}")
            if abs(voltage - held) >= supply / 60 and current != 0:
                ratios.append(abs(voltage - held) / abs(current))
    if not ratios:
        return dict(record, error=f"no current in {results}")
    return dict(record, ohms=max(ratios), folder=folder)


def holdings(outputs, corners, kit, out):
    """Holding records of every (cell, pin, level) at every corner."""
    os.makedirs(out, exist_ok=True)
    shutil.copy(os.path.join(kit, "libs.tech/ngspice/.spiceinit"), os.path.join(out, ".spiceinit"))
    environment = dict(os.environ, PDK_ROOT=os.path.dirname(os.path.abspath(kit)), PDK=os.path.basename(kit))
    subcircuits = read_subcircuits(os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"))
    records = []
    for cell, pin, level in sorted(outputs):
        for corner in corners:
            if cell not in subcircuits:
                records.append({"cell": cell, "pin": pin, "corner": corner["name"], "error": "no subcircuit in the kit"})
            else:
                records.append(holding_sweep(cell, pin, level, corner, subcircuits, out, environment))
    return records


def parse_corner(text):
    name, section, vdd, temperature = text.split(":")
    return {"name": name, "section": section, "vdd": float(vdd), "temperature": float(temperature)}


def margins(receivers, corners, cache, kit, jobs):
    """Margin records of every (cell, pin) at every corner, at most JOBS sweeps at a time."""
    os.makedirs(cache, exist_ok=True)
    shutil.copy(os.path.join(kit, "libs.tech/ngspice/.spiceinit"), os.path.join(cache, ".spiceinit"))
    environment = dict(os.environ, PDK_ROOT=os.path.dirname(os.path.abspath(kit)), PDK=os.path.basename(kit))
    libraries = {}

    def netlist_of(cell):
        if cell.startswith("sg13g2_"):
            path = os.path.join(kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
        else:
            path = os.path.join(kit, f"libs.ref/sg13g2_sram/cdl/{cell}.cdl")
        if path not in libraries:
            libraries[path] = read_subcircuits(path)
        return libraries[path]

    tasks = []
    records = []
    for cell, pin in sorted(receivers):
        try:
            subcircuits = netlist_of(cell)
        except OSError as error:
            records += [{"cell": cell, "pin": pin, "corner": corner["name"], "error": str(error)} for corner in corners]
            continue
        if cell not in subcircuits:
            records += [{"cell": cell, "pin": pin, "corner": corner["name"], "error": "no subcircuit in the kit"}
                        for corner in corners]
            continue
        tasks += [(cell, pin, corner, subcircuits) for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(sweep, cell, pin, corner, subcircuits, cache, environment)
                   for cell, pin, corner, subcircuits in tasks]
        for future in futures:
            records.append(future.result())
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--receivers", required=True, help="file of cell and pin pairs, one a line")
    parser.add_argument("--corner", action="append", required=True, type=parse_corner,
                        help="NAME:SECTION:VDD:TEMPERATURE, SECTION of the MOS corner library")
    parser.add_argument("--kit", required=True, help="the PDK folder, PDK_ROOT/ihp-sg13g2")
    parser.add_argument("--cache", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.receivers) as receivers_file:
        receivers = {tuple(line.split()[:2]) for line in receivers_file if line.strip()}
    records = margins(receivers, args.corner, args.cache, args.kit, args.jobs)
    with open(args.out, "w") as out_file:
        json.dump(records, out_file, indent=1)
    failed = 0
    for record in sorted(records, key=lambda item: (item["cell"], item["pin"], item["corner"])):
        if "error" in record:
            print(f"FAIL noise margin of {record['cell']} {record['pin']} at {record['corner']}: {record['error']}")
            failed += 1
        else:
            print(f"{record['cell']:34s} {record['pin']:8s} {record['corner']:5s} VIL {record['vil']:.3f} V"
                  f"  VIH {record['vih']:.3f} V  Vdd {record['vdd']:.2f} V")
    if failed:
        sys.exit(1)
    print(f"PASS noise margins of {len(receivers)} cell pins at {len(args.corner)} corners")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import heapq
import itertools
import json
import operator
import os
import re
import shutil
import subprocess
import sys
import time

from idle_power import read_figures, read_layout_drivers, read_saif, saif_duration_ps, unescape, write_driver_saif
from netlist import plain_name, read_netlist, read_outputs
from simulation import simulate

RUNS = ("workload", "collision")
# Cells with this pin are SRAMs, whose clock energy depends on their enables.
MACRO_ENABLE = "A_MEN"
CATEGORIES = ("workload", "collision", "resume")
GROUPS = (("Macro", "SRAMs"), ("Sequential", "registers"), ("Combinational", "logic"), ("Clock", "clock tree"))
SAIF_FIELD = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")
# One when-condition of a clock pin's internal power, with scalar rise and fall energies.
CONDITION = re.compile(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;?\s*'
                       r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)"?\s*\)\s*;?\s*\}\s*'
                       r'fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)"?\s*\)')
# Region energies are packed into one integer, a field of 10 zJ steps each,
# so that a cycle's sum over the dump stays a single addition a line.
QUANTUM_J = 1e-20
FIELD_BITS = 48
GRID_ROW = re.compile(r"(VDD|VSS)\s+(.+?)\s+(\d+)\s+(?:(\S+) (um|cuts)\s+)?([\d.]+)(?:\s+([\d.]+)\s+([\d.]+)%)?$")


def fail(message):
    print(f"FAIL {message}")
    return 1


# LAYOUT DATA

def read_clock_pins(libs):
    """Clock pins of every cell, from its Liberty."""
    clocks = collections.defaultdict(set)
    for path in libs:
        cell = pin = None
        with open(path) as lib_file:
            for line in lib_file:
                match = re.match(r'\s*(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and match.group(1) == "cell":
                    cell = match.group(2)
                elif match:
                    pin = match.group(2)
                elif re.match(r"\s*clock\s*:\s*\"?true", line):
                    clocks[cell].add(pin)
    return clocks


def read_access_energy(libs):
    """Energy of one clock cycle of each SRAM under each condition of its clock pin's internal power.

    Internal energy is in the capacitance unit times the voltage unit squared.
    """
    energies = {}
    for path in libs:
        with open(path) as lib_file:
            text = lib_file.read()
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(m?V)"', text)
        unit = float(capacitance.group(1)) * {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()] \
            * (float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)) ** 2
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            if not re.search(r"pin\s*\(\s*%s\s*\)" % MACRO_ENABLE, cell):
                continue
            name = re.match(r'\s*"?(\w+)', cell).group(1)
            for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", cell):
                depth, end = 1, pin.end()
                while depth:
                    depth += {"{": 1, "}": -1}.get(cell[end], 0)
                    end += 1
                body = cell[pin.end():end]
                if not re.search(r"\bclock\s*:\s*\"?true", body):
                    continue
                conditions = re.findall(CONDITION, body)
                energies.setdefault(name, {})[pin.group(1)] = [(when, (float(rise) + float(fall)) * unit)
                                                                for when, rise, fall in conditions]
    return energies


def access_table(conditions, pins):
    """Energy of a clock cycle for every state of the pins that the conditions name.

    Returns the nets to watch and the energy by their states.
    """
    names = sorted({word for when, _ in conditions for word in re.findall(r"[A-Za-z_]\w*", when)})
    fixed = {}
    nets = []
    for name in names:
        text = pins.get(name, "1'b0").strip()
        if re.fullmatch(r"1'b[01]", text):
            fixed[name] = text.endswith("1")
        else:
            nets.append((name, nets_of(text)[0]))
    table = {}
    for states in itertools.product((False, True), repeat=len(nets)):
        values = dict(fixed, **{name: state for (name, _), state in zip(nets, states)})
        table[states] = sum(energy for when, energy in conditions if holds(when, values))
    return [net for _, net in nets], table


def holds(when, values):
    """Truth of a Liberty condition made of pin names, !, & and |."""
    text = re.sub(r"[A-Za-z_]\w*", lambda word: str(values[word.group(0)]), when)
    return eval(text.replace("!", " not ").replace("&", " and ").replace("|", " or "), {"__builtins__": {}})


def read_macros(lefs):
    """Size of every LEF macro, and the rectangles of its power pins on Metal4."""
    macros = {}
    for path in lefs:
        macro = pin = layer = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    macros[macro] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "rails": []}
                elif macro is None or not words:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and pin is None:
                    macros[macro]["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin, power = words[1], False
                elif words[0] == "USE" and pin:
                    power = words[1] in ("POWER", "GROUND")
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and power and layer == "Metal4":
                    macros[macro]["rails"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return macros


def place(box, origin, size, orient):
    """A macro's rectangle in the layout, for the DEF's placement and orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = x + origin[0], y + origin[1]
        corners.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient])
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def read_placement(def_path, macros):
    """Centre of every placed instance, the die, and the Metal4 power pins of the placed macros."""
    centres = {}
    rails = []
    with open(def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        macro = macros.get(master, {"size": (0.0, 0.0), "origin": (0.0, 0.0), "rails": []})
        low_x, low_y, high_x, high_y = place((0.0, 0.0) + macro["size"], (0.0, 0.0), macro["size"], orient)
        x, y = int(x) / units, int(y) / units
        centres[unescape(name)] = (x + (high_x - low_x) / 2, y + (high_y - low_y) / 2)
        for box in macro["rails"]:
            low_x, low_y, high_x, high_y = place(box, macro["origin"], macro["size"], orient)
            rails.append((x + low_x, y + low_y, x + high_x, y + high_y))
    return centres, die, rails


class Regions:
    """A grid of equal regions over the die, each a field of a packed energy."""

    def __init__(self, die, columns, rows):
        self.die, self.columns, self.rows = die, columns, rows
        self.count = columns * rows

    def of(self, point):
        if point is None:
            return None
        x0, y0, x1, y1 = self.die
        column = min(self.columns - 1, max(0, int((point[0] - x0) / (x1 - x0) * self.columns)))
        row = min(self.rows - 1, max(0, int((point[1] - y0) / (y1 - y0) * self.rows)))
        return row * self.columns + column

    def pack(self, region, energy):
        return round(energy / QUANTUM_J) << (FIELD_BITS * region)

    def unpack(self, value):
        fields = []
        mask = (1 << FIELD_BITS) - 1
        for _ in range(self.count):
            field = value & mask
            if field >> (FIELD_BITS - 1):
                field -= 1 << FIELD_BITS
            fields.append(field * QUANTUM_J)
            value = (value - field) >> FIELD_BITS
        return fields

    def name(self, region):
        x0, y0, x1, y1 = self.die
        column, row = region % self.columns, region // self.columns
        step_x, step_y = (x1 - x0) / self.columns, (y1 - y0) / self.rows
        return (f"region c{column}r{row} (x {x0 + column * step_x:.0f}-{x0 + (column + 1) * step_x:.0f}, "
                f"y {y0 + row * step_y:.0f}-{y0 + (row + 1) * step_y:.0f} um)")


def read_supply_nets(def_path):
    """Use and TopMetal1 strap width of each supply net of the routed DEF."""
    with open(def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = {}
    for block in re.split(r"\n    - ", special)[1:]:
        use = re.search(r"\+ USE (POWER|GROUND)", block)
        widths = [int(width) for width in re.findall(r"TopMetal1 (\d+) \+ SHAPE STRIPE", block)]
        if use and widths:
            nets[block.split()[0]] = (use.group(1), max(widths) / units)
    return nets


def write_sources(def_path, supply, out_dir):
    """One source file a net: the feed points at the chip's TopMetal2 crossings, at the net's voltage."""
    printed = subprocess.run([sys.executable, "flow/power_sources.py", "--def", def_path],
                             capture_output=True, text=True)
    nets = read_supply_nets(def_path)
    points = collections.defaultdict(list)
    net = None
    for line in printed.stdout.splitlines():
        match = re.match(r"sources\.(\w+) = \[", line)
        if match:
            net = match.group(1)
            continue
        for x, y in re.findall(r'\["TopMetal1", ([\d.]+), ([\d.]+)\]', line):
            points[net].append((x, y))
    if printed.returncode != 0 or not points or set(points) != set(nets):
        return None
    volts = {}
    for net, (use, width) in nets.items():
        volts[net] = supply if use == "POWER" else 0.0
        # Each source covers the crossing, as wide as the strap.
        with open(os.path.join(out_dir, f"{net}.vsrc"), "w") as source_file:
            source_file.writelines(f"{x}, {y}, {width:g}, {volts[net]:g}\n" for x, y in points[net])
    return {net: (len(points[net]), volts[net]) for net in nets}


def write_typical_spef(spef, out_path):
    """The views' SPEF carries the slow corner's capacitance scale in *C_UNIT; typical is 1."""
    scale = None
    with open(spef) as source, open(out_path, "w") as target:
        for line in source:
            if scale is None and line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                line = f"*C_UNIT 1 {line.split()[2]}\n"
            target.write(line)
    return scale


# SIMULATION AND ACTIVITY

def saif_toggles(values):
    return int(dict(SAIF_FIELD.findall(values)).get("TC", 0))


class CycleReader:
    """Energy of every clock cycle, in total and by region, from a VCD of the design's nets, read as it grows."""

    def __init__(self, weights, macros, names, candidates, idle_cycles, resume_cycles, regions):
        self.weights = weights
        self.regions = regions
        self.macros = macros
        self.names = names
        self.candidates = candidates
        self.idle_cycles = idle_cycles
        self.resume_cycles = resume_cycles
        self.header = ""
        self.rest = None
        self.energy = []
        self.starts = []
        self.accepted = []
        self.beats = []
        self.windows = []
        self.last_sample = None
        self.resume_end = 0
        self.heaps = {(pool, region): [] for pool in ("run", "resume") for region in [None] + list(range(regions.count))}
        self.regional = []
        self.vectors = {}
        self.unmatched = 0
        self.error = None

    def start(self, header):
        ids = collections.defaultdict(list)
        for words in (line.split() for line in header.splitlines()):
            if words[:1] != ["$var"]:
                continue
            width, ident, name = int(words[2]), words[3], plain_name(words[4])
            if width == 1:
                ids[ident].append(name)
            else:
                low, high = sorted(int(bit) for bit in re.findall(r"\d+", words[5]))
                self.vectors[ident] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        self.timescale = " ".join(re.search(r"\$timescale\s+(\d+)\s*(\w+)", header).groups())
        named = {name: ident for ident, names in ids.items() for name in names}
        absent = [name for name in list(self.names) + [net for nets, _ in self.macros for net in nets]
                  if name not in named]
        if absent:
            self.error = f"no net {' '.join(absent)} in the dump"
            return
        self.line_weight = {}
        for ident, names in ids.items():
            weight = sum(self.weights.get(name, 0) for name in names)
            if weight:
                self.line_weight["0" + ident] = self.line_weight["1" + ident] = weight
        bits = {name for names in self.vectors.values() for name in names}
        self.unmatched = sum(1 for name in self.weights if name not in named and name not in bits)
        self.clock = named[self.names[0]]
        self.signals = [named[name] for name in self.names[1:]]
        self.macro_ids = [([named[net] for net in nets], table) for nets, table in self.macros]
        self.fixed = {self.clock} | set(self.signals) | {ident for idents, _ in self.macro_ids for ident in idents}
        self.state = dict.fromkeys(self.fixed, "x")
        # Every weighted net is unknown until the dump gives it a value.
        self.unknown = {ident for ident in ids if "1" + ident in self.line_weight}
        self.vector_values = dict.fromkeys(self.vectors, "")
        self.pattern_ids = None

    def feed(self, text):
        if self.error:
            return
        if self.rest is None:
            self.header += text
            if "$enddefinitions" not in self.header:
                return
            head, _, body = self.header.partition("$enddefinitions")
            self.start(head)
            self.rest = body.split("\n", 1)[1] if "\n" in body else ""
            text = ""
        blocks = (self.rest + text).split("\n#")
        self.rest = blocks.pop()
        for block in blocks:
            self.block(block)

    def finish(self):
        if self.error or self.rest is None:
            return
        if self.rest.strip():
            self.block(self.rest.strip())
        self.rest = ""
        # The last cycle has no end.
        del self.energy[len(self.starts) - 1:]

    def close(self):
        """Hold the cycle that ends here if it is among the highest so far, in total or in a region.

        A region keeps only its highest cycle.
        """
        cycle = len(self.energy) - 1
        fields = self.regions.unpack(self.energy[cycle])
        self.energy[cycle] = sum(fields)
        self.regional.append(fields)
        pools = ["run"] + (["resume"] if cycle < self.resume_end else [])
        for pool in pools:
            for region, energy in [(None, self.energy[cycle])] + list(enumerate(fields)):
                heap = self.heaps[(pool, region)]
                entry = (energy, cycle)
                if len(heap) < (self.candidates if region is None else 1):
                    heapq.heappush(heap, entry)
                elif entry > heap[0]:
                    heapq.heapreplace(heap, entry)

    def block(self, block):
        lines = block.split("\n")
        time_line = lines.pop(0)
        # The nets to follow are found by a pattern once they are few, as
        # splitting every line costs more.
        watched = self.fixed | self.unknown
        if len(watched) > 256:
            idents = list(map(operator.itemgetter(slice(1, None)), lines))
            first = dict(zip(idents, map(operator.itemgetter(slice(0, 1)), lines)))
            values = {ident: first[ident] for ident in watched.intersection(idents)}
        else:
            if watched != self.pattern_ids:
                self.pattern_ids = watched
                alternatives = "|".join(re.escape(ident) for ident in sorted(watched, key=len, reverse=True))
                self.pattern = re.compile(r"^([01xz])(%s)$" % alternatives, re.M)
            values = {ident: value for value, ident in self.pattern.findall(block, len(time_line))}

        rising = values.get(self.clock) == "1"
        if rising:
            if self.energy:
                self.close()
            # Handshakes count on the values ahead of the rising edge.
            cycle = len(self.starts)
            valid, ready, out_valid, out_ready = (self.state[ident] == "1" for ident in self.signals)
            if valid and ready:
                if self.last_sample is None or cycle - self.last_sample > self.idle_cycles:
                    self.windows.append(cycle)
                    self.resume_end = cycle + self.resume_cycles
                self.last_sample = cycle
            self.starts.append(int(time_line.lstrip("#")))
            self.accepted.append(valid and ready)
            self.beats.append(out_valid and out_ready)
            self.energy.append(0)
        energy = sum(map(self.line_weight.get, lines, itertools.repeat(0)))

        # A net that leaves an unknown value does not toggle.
        resolved = [ident for ident in values if ident in self.unknown and values[ident] in "01"]
        energy -= sum(self.line_weight["1" + ident] for ident in resolved)
        self.unknown.difference_update(resolved)
        if "\nx" in block or "\nz" in block:
            self.unknown.update(ident for ident in re.findall(r"^[xz](\S+)$", block, re.M)
                                if "1" + ident in self.line_weight)
        for ident in self.fixed.intersection(values):
            self.state[ident] = values[ident]

        # An SRAM's clock cycle costs the energy of the enables that it holds
        # after the edge, which is the cycle that the power tool charges.
        if rising:
            energy += sum(table[tuple(self.state[ident] == "1" for ident in idents)]
                          for idents, table in self.macro_ids)

        if "\nb" in block:
            for value, ident in re.findall(r"^b(\S+) (\S+)$", block, re.M):
                if ident not in self.vectors:
                    continue
                bits = self.vectors[ident]
                value = value.rjust(len(bits), value[0] if value[0] in "xz" else "0")[::-1]
                before = self.vector_values[ident]
                if before:
                    energy += sum(self.weights.get(name, 0) for name, old, new in zip(bits, before, value)
                                  if old != new and old in "01" and new in "01")
                self.vector_values[ident] = value
        if self.energy:
            self.energy[-1] += energy


def read_cycle_activity(path, starts, cycles):
    """Activity of each chosen cycle alone, from a dump that covers only their spans.

    The dump is switched on a tick ahead of each span, which writes every
    value, and switched off a tick behind it.
    """
    ids = collections.defaultdict(list)
    vectors = {}
    values = {}
    activity = {}
    wanted = {starts[cycle]: cycle for cycle in cycles}
    current = None
    since = {}
    times = {}
    toggles = {}

    def change(key, value, now):
        old = values.get(key, "x")
        if current is not None:
            if key not in times:
                since[key], times[key], toggles[key] = now, {"0": 0, "1": 0, "x": 0}, 0
            times[key][old if old in "01" else "x"] += now - since[key]
            if old != value and old in "01" and value in "01":
                toggles[key] += 1
            since[key] = now
        values[key] = value

    def close(now):
        nets = {}
        for key in values:
            change(key, values[key], now)
            text = f"(T0 {times[key]['0']}) (T1 {times[key]['1']}) (TX {times[key]['x']}) (TC {toggles[key]})"
            for name in ids.get(key, [key[1:]]):
                nets[name] = text
        activity[current] = nets

    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[:1] == ["$var"]:
                if words[2] == "1":
                    ids[words[3]].append(plain_name(words[4]))
                else:
                    low, high = sorted(int(bit) for bit in re.findall(r"\d+", words[5]))
                    vectors[words[3]] = [f"{plain_name(words[4])}[{bit}]" for bit in range(low, high + 1)]
            if words[:1] == ["$enddefinitions"]:
                break
        ignore = False
        for line in dump:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                now = int(line[1:])
                if current is not None and now >= starts[current + 1]:
                    close(starts[current + 1])
                    current = None
                if now in wanted:
                    current = wanted[now]
                    since = dict.fromkeys(values, now)
                    times = {key: {"0": 0, "1": 0, "x": 0} for key in values}
                    toggles = dict.fromkeys(values, 0)
            elif line == "$dumpoff":
                ignore = True
            elif line.startswith("$"):
                if line == "$end":
                    ignore = False
            elif ignore:
                continue
            elif line[0] in "01xz":
                change(line[1:], line[0], now)
            elif line[0] == "b":
                value, ident = line[1:].split()
                if ident in vectors:
                    bits = vectors[ident]
                    value = value.rjust(len(bits), value[0] if value[0] in "xz" else "0")[::-1]
                    for name, bit in zip(bits, value):
                        change(" " + name, bit, now)
    if current is not None:
        close(starts[current + 1])
    return activity


def run_with_dump(args, sources, reader, out_dir):
    """Run the bench with a dump of the design's nets and read the dump while it grows."""
    dump = os.path.join(out_dir, "nets.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    with concurrent.futures.ThreadPoolExecutor(1) as pool:
        run = pool.submit(simulate, args.run, sources + [f"+cycle_dump={dump}"], out_dir, args.timeout)
        while not os.path.exists(dump) and not run.done():
            time.sleep(0.5)
        if os.path.exists(dump):
            with open(dump) as stream:
                while True:
                    done = run.done()
                    text = stream.read(1 << 24)
                    if text:
                        reader.feed(text)
                    elif done:
                        break
                    else:
                        time.sleep(0.2)
            reader.finish()
        code, log = run.result()
    if os.path.exists(dump):
        os.remove(dump)
    return code, log


def ticks_ps(timescale):
    number, unit = timescale.split()
    return float(number) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit]


def write_dump_module(path, scope, tick=None, spans=()):
    """A module bound into the bench that dumps the design's nets, all through or in spans of ticks."""
    top = scope.split(".")[0]
    steps = []
    now = 0
    for begin, end in spans:
        steps += [f"      #{begin - now} $dumpon;", f"      #{end - begin} $dumpoff;"]
        now = end
    units = f"  timeunit {tick};\n  timeprecision {tick};\n" if tick else ""
    switching = "\n".join(["      $dumpoff;"] + steps) + "\n" if spans else ""
    with open(path, "w") as module_file:
        module_file.write(f"""module cycle_dump;
{units}  string path;
  initial
    if ($value$plusargs("cycle_dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, {scope});
{switching}    end
endmodule

bind {top} cycle_dump u_cycle_dump ();
""")


# POWER AND GRID

def read_power_json(path):
    with open(path) as json_file:
        text = json_file.read()
    # Names carry a lone backslash before each bracket, which JSON does not allow.
    return json.loads(re.sub(r'\\(?![\\"/bfnrtu])', r"\\\\", text))


def run_tool(command, environment, log_path, timeout):
    with open(log_path, "w") as log_file:
        try:
            return subprocess.run(command, shell=True, env=dict(os.environ, **environment), stdout=log_file,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def chunks(items, count):
    return [items[index::count] for index in range(count) if items[index::count]]


def run_tools(args, environments, out_dir, kind):
    """The solver once a chunk of work, up to --jobs at a time; returns the exit codes and logs."""
    logs = [os.path.join(out_dir, f"{kind}_{index}.log") for index in range(len(environments))]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        codes = list(pool.map(lambda pair: run_tool(args.solver, pair[0], pair[1], args.timeout),
                              zip(environments, logs)))
    return codes, logs


def power_of(args, activities, out_dir, keep=False):
    """Power of each activity: {name: (instances, groups)} with keep, else {name: (table, total, groups)}.

    Without keep the instance powers go straight to a table for the grid,
    since fifty sets of them do not fit in memory.
    """
    for name, _, _ in activities:
        for kind in ("groups", "instances"):
            if os.path.exists(os.path.join(out_dir, f"{name}_{kind}.json")):
                os.remove(os.path.join(out_dir, f"{name}_{kind}.json"))
    environments = [{"DROP_STEP": "power", "DROP_LEFS": " ".join(args.lefs), "DROP_LIBS": " ".join(args.libs),
                     "DROP_DEF": args.def_file, "DROP_SDC": args.sdc, "DROP_SPEF": args.typical_spef,
                     "DROP_ACTIVITIES": " ".join(" ".join(activity) for activity in chunk), "DROP_OUT": out_dir}
                    for chunk in chunks(activities, args.jobs)]
    codes, logs = run_tools(args, environments, out_dir, "power")
    if any(code != 0 for code in codes):
        print(f"FAIL power run: exits {' '.join(map(str, codes))}, logs in {out_dir}/power_*.log")
        return None
    results = {}
    for name, _, _ in activities:
        paths = [os.path.join(out_dir, f"{name}_{kind}.json") for kind in ("instances", "groups")]
        if not all(os.path.exists(path) for path in paths):
            print(f"FAIL power run: no power of {name}, logs in {out_dir}/power_*.log")
            return None
        instances, groups = (read_power_json(path) for path in paths)
        instances = {entry["name"]: entry for entry in instances}
        if keep:
            results[name] = (instances, groups)
            continue
        table = os.path.join(out_dir, f"{name}_power.tsv")
        write_power_table(table, instances)
        results[name] = (table, sum(entry["total"] for entry in instances.values()), groups)
        os.remove(paths[0])
    return results


def solve_grid(args, solutions, volts, out_dir):
    """Static solution of every supply net for each table of instance powers."""
    for name, _ in solutions:
        for net in volts:
            for kind in ("voltage", "current"):
                path = os.path.join(out_dir, name, f"{net}.{kind}.csv")
                if os.path.exists(path):
                    os.remove(path)
    environments = [{"DROP_STEP": "grid", "DROP_LEFS": " ".join(args.lefs), "DROP_DEF": args.def_file,
                     "DROP_VOLTS": " ".join(f"{net} {value}" for net, value in volts.items()),
                     "DROP_SOURCES": args.sources, "DROP_SOLUTIONS": " ".join(" ".join(pair) for pair in chunk),
                     "DROP_OUT": out_dir}
                    for chunk in chunks(solutions, args.jobs)]
    codes, logs = run_tools(args, environments, out_dir, "grid")
    drops = {}
    for name, _ in solutions:
        drops[name] = {}
        for net, level in volts.items():
            path = os.path.join(out_dir, name, f"{net}.voltage.csv")
            if any(code != 0 for code in codes) or not os.path.exists(path):
                print(f"FAIL grid solution {name} {net}: exits {' '.join(map(str, codes))}, "
                      f"logs in {out_dir}/grid_*.log")
                return None
            worst = None
            with open(path) as voltage_file:
                next(voltage_file)
                for line in voltage_file:
                    instance, _, _, x, y, value = line.rstrip("\n").split(",")
                    drop = abs(float(value) - level)
                    if worst is None or drop > worst[0]:
                        worst = (drop, instance, float(x), float(y))
            if worst is None:
                print(f"FAIL grid solution {name} {net}: no pins in {path}")
                return None
            drops[name][net] = worst
    return drops


def write_power_table(path, instances):
    with open(path, "w") as table:
        for name, entry in instances.items():
            table.write(f"{name}\t{entry['total']:.6e}\n")


def current_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width on a metal."""
    limits = {}
    layer = None
    with open(tech_lef) as lef_file:
        for line in lef_file:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits


def metal4_shares(args, folder, net):
    """Largest branch current in the SRAMs' Metal4 power pins, against the pin's own width from its LEF.

    The solver models the pins as Metal4 branches, which the DEF gives no
    width for. A branch that lies in no pin rectangle is returned as a miss.
    """
    worst = None
    misses = 0
    with open(os.path.join(folder, f"{net}.current.csv")) as current_file:
        for line in current_file:
            if not line.startswith("Metal4,"):
                continue
            lower, x0, y0, upper, x1, y1, current = line.rstrip("\n").split(",")
            if upper != "Metal4":
                continue
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            current = abs(float(current)) * 1000
            rail = next((box for box in args.rail_index.get(int(min(x0, x1) // 10), [])
                         if box[0] - 0.001 <= min(x0, x1) and max(x0, x1) <= box[2] + 0.001
                         and box[1] - 0.001 <= min(y0, y1) and max(y0, y1) <= box[3] + 0.001), None)
            if rail is None:
                if current > 0:
                    misses += 1
                continue
            # The width is across the direction of the branch.
            width = rail[2] - rail[0] if abs(x1 - x0) < abs(y1 - y0) else rail[3] - rail[1]
            limit = args.current_limits["Metal4"] * width
            share = 100 * current / limit
            if worst is None or share > worst[0]:
                worst = (share, current, limit, f"Metal4 SRAM pin, {width:g} um")
    return worst, misses


def grid_shares(args, folder):
    """Largest share of the kit's limit on each layer, as scripts/grid_current.py reports the elements.

    The SRAMs' Metal4 pins are judged here, with their width from the LEF.
    Any other element without a width fails.
    """
    printed = subprocess.run([sys.executable, "scripts/grid_current.py", "--def", args.def_file,
                              "--tech-lef", args.tech_lef, "--ir", folder], capture_output=True, text=True)
    lines = printed.stdout.splitlines()
    if printed.returncode != 0 or not lines or not lines[0].startswith("net"):
        return None, [f"grid_current.py exit {printed.returncode}: {printed.stderr.strip()[-200:]}"]
    shares = {}
    problems = []
    for line in lines[1:]:
        match = GRID_ROW.match(line.strip())
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        net, element, _, _, _, largest, limit, share = match.groups()
        layer = element.split()[0]
        if share is None and element == "Metal4 to Metal4":
            worst, misses = metal4_shares(args, folder, net)
            if misses or worst is None:
                problems.append(f"{net} Metal4: {misses} branches carry current outside every SRAM power pin, "
                                f"so they have no width")
                continue
            share, largest, limit, element = worst
        elif share is None:
            problems.append(f"{net} {element}: {float(largest):.4f} mA in an element without a width")
            continue
        if (layer, net) not in shares or float(share) > shares[(layer, net)][0]:
            shares[(layer, net)] = (float(share), float(largest), float(limit), element)
    return shares, problems


# ACTIVITY WEIGHTS

def nets_of(text):
    """Nets of a pin connection; an SRAM's bus pins take a concatenation."""
    return [plain_name(part.strip()) for part in text.strip("{} \n").split(",") if part.strip()]


def toggle_weights(netlist, models, libs, saif_header, saif_nets, instances, regions, centres):
    """Energy of one toggle of each net, and of each SRAM clock cycle, from the average power.

    Switching energy goes to a cell's output nets, and so does the internal
    energy of a combinational cell. A register's internal energy is split
    between its clock and its outputs by a least-squares fit over the
    registers of its master. An SRAM's clock cycle costs what its Liberty
    gives for the state of its enables. Every energy is packed into the
    region of the cell that spends it.
    """
    _, cells = read_netlist(netlist)
    outputs = read_outputs(models)
    clocks = read_clock_pins(libs)
    access = read_access_energy(libs)
    toggles = {name: saif_toggles(values) for name, values in saif_nets.items()}
    duration_s = saif_duration_ps(saif_header) * 1e-12
    power = {unescape(name): entry for name, entry in instances.items()}
    weights = collections.defaultdict(int)
    macros = []
    unplaced = []
    known = collections.defaultdict(list)
    pending = []
    registers = collections.defaultdict(list)

    def spread(master, role, watts, nets, region):
        count = sum(toggles.get(net, 0) for net in nets)
        if count:
            energy = watts * duration_s / count
            known[(master, role)].append(energy)
            for net in nets:
                weights[net] += regions.pack(region, energy)
        elif nets:
            pending.append((master, role, nets, region))

    for cell in cells:
        entry = power.get(cell["name"])
        if entry is None:
            continue
        master, pins = cell["master"], cell["pins"]
        region = regions.of(centres.get(cell["name"]))
        if region is None:
            unplaced.append(cell["name"])
            continue
        driven = [net for pin, text in pins.items() if pin in outputs.get(master, ()) for net in nets_of(text)]
        clocked = [net for pin, text in pins.items() if pin in clocks.get(master, ()) for net in nets_of(text)]
        spread(master, "switching", entry["switching"], driven, region)
        if master in access:
            # Only clocks that run count: the BIST clock is tied off.
            for pin, conditions in access[master].items():
                if any(toggles.get(net, 0) for net in nets_of(pins.get(pin, ""))):
                    nets, table = access_table(conditions, pins)
                    macros.append((nets, {states: regions.pack(region, energy) for states, energy in table.items()}))
        elif clocked:
            registers[master].append((entry["internal"] * duration_s, clocked, driven, region))
        else:
            spread(master, "internal", entry["internal"], driven, region)

    # Fit of clock and output toggles, then scaled to each register's own energy.
    for master, rows in registers.items():
        counts = [(sum(toggles.get(net, 0) for net in clocked), sum(toggles.get(net, 0) for net in driven))
                  for _, clocked, driven, _ in rows]
        energies = [row[0] for row in rows]
        sums = [sum(c * c for c, _ in counts), sum(c * q for c, q in counts), sum(q * q for _, q in counts),
                sum(c * e for (c, _), e in zip(counts, energies)), sum(q * e for (_, q), e in zip(counts, energies))]
        determinant = sums[0] * sums[2] - sums[1] ** 2
        clock_energy = output_energy = 0.0
        if determinant > 0:
            clock_energy = (sums[3] * sums[2] - sums[4] * sums[1]) / determinant
            output_energy = (sums[4] * sums[0] - sums[3] * sums[1]) / determinant
        if clock_energy <= 0 or output_energy < 0:
            clock_energy, output_energy = (sums[3] / sums[0] if sums[0] else 0.0), 0.0
        for (energy, clocked, driven, region), (c, q) in zip(rows, counts):
            fitted = clock_energy * c + output_energy * q
            scale = energy / fitted if fitted > 0 else 1.0
            for net in clocked:
                weights[net] += regions.pack(region, clock_energy * scale)
            for net in driven:
                weights[net] += regions.pack(region, output_energy * scale)

    # Cells that never switched in the average run take the median of their master.
    missing = 0
    for master, role, nets, region in pending:
        energies = sorted(known[(master, role)])
        if not energies:
            missing += 1
            continue
        for net in nets:
            weights[net] += regions.pack(region, energies[len(energies) // 2])
    return dict(weights), macros, missing, unplaced


# CYCLE CHOICE

def write_cycles(args, run, sources, reader, drivers, scope_name, activities):
    """Activity of each chosen cycle alone, from a second run that dumps only those cycles.

    The dump runs from a tick ahead of each cycle to a tick behind it, which
    gives every value at the cycle's start.
    """
    cycles = sorted({cycle for heap in reader.heaps.values() for _, cycle in heap})
    spans = []
    for cycle in cycles:
        begin, end = reader.starts[cycle] - 1, reader.starts[cycle + 1] + 1
        if spans and begin <= spans[-1][1]:
            spans[-1] = (spans[-1][0], end)
        else:
            spans.append((begin, end))
    out_dir = os.path.join(args.out, run, "windows")
    os.makedirs(out_dir, exist_ok=True)
    module = os.path.join(out_dir, "window_dump.sv")
    write_dump_module(module, args.scope, reader.timescale.replace(" ", ""), spans)
    dump = os.path.join(out_dir, "nets.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    code, log = simulate(args.run, sources + [module, f"+cycle_dump={dump}"], out_dir, args.timeout)
    if code != 0 or "BENCH PASS" not in log or not os.path.exists(dump):
        return f"{run} run with the chosen cycles: exit {code}, log in {out_dir}/sim.log"
    activity = read_cycle_activity(dump, reader.starts, cycles)
    for cycle in cycles:
        clock = saif_toggles(activity.get(cycle, {}).get("clk_core", ""))
        if clock != 2:
            return f"cycle {cycle} of {run}: clk_core toggles {clock} times in the second run, not twice"
        name = f"{run}_{cycle}"
        path = os.path.join(args.out, "cycles", name, "drivers.saif")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        header = {"TIMESCALE": reader.timescale, "DURATION": str(reader.starts[cycle + 1] - reader.starts[cycle])}
        matched = write_driver_saif(path, header, args.scope.split("."), activity[cycle], drivers)
        if matched < 0.95 * len(activity[cycle]):
            return f"cycle {cycle} of {run}: {matched} of {len(activity[cycle])} nets driven in the layout"
        activities.append((name, path, scope_name))
    return None


def describe(record, cycle):
    accepted = sum(record["accepted"][:cycle + 1])
    beats = sum(record["beats"][:cycle + 1])
    since = next((back for back in range(cycle + 1) if record["accepted"][cycle - back]), None)
    quiet = "streaming" if since == 0 else f"{since} cycles after the last sample" if since is not None \
        else "before the first sample"
    return f"{accepted} samples in, {beats} beats out, {quiet}"


def main():
    parser = argparse.ArgumentParser(description="Static drop at the clock cycles of highest current, in total and by region")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of every run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--window-run", required=True)
    parser.add_argument("--window-exit", type=int, required=True)
    parser.add_argument("--tick-ps", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance of the design in the bench")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty, cells and SRAMs")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True, help="SPEF of the views, at any corner")
    parser.add_argument("--solver", required=True, help="command that runs scripts/cycle_drop.tcl")
    parser.add_argument("--share", type=float, required=True, help="the block's share of the supply, %%")
    parser.add_argument("--limit", type=float, required=True, help="the specification's drop a rail, %%")
    parser.add_argument("--candidates", type=int, default=3, help="cycles a category kept by their total")
    parser.add_argument("--idle-cycles", type=int, default=128, help="cycles without a sample before a resume")
    parser.add_argument("--resume-cycles", type=int, default=64, help="cycles of a resume window")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the worst cycles' currents")
    parser.add_argument("--from-run", help="take the worst cycles' powers from this earlier run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--regions", default="4x4", help="columns x rows of the regions over the die")
    parser.add_argument("--jobs", type=int, default=4, help="solver runs at a time")
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    started = time.time()

    # INPUTS
    inputs = [args.netlist, args.def_file, args.bench, args.tech_lef, args.spef] + args.models + args.lefs \
        + args.libs + args.sdc.split()
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return fail(f"missing input: {' '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)
    match = re.search(r"_(\d+)p(\d+)V_", os.path.basename(args.libs[0]))
    if not match:
        return fail(f"no supply voltage in the name of {args.libs[0]}")
    supply = float(f"{match.group(1)}.{match.group(2)}")
    args.sources = os.path.join(args.out, "sources")
    os.makedirs(args.sources, exist_ok=True)
    feeds = write_sources(args.def_file, supply, args.sources)
    if not feeds:
        return fail("no feed points from flow/power_sources.py on the DEF")
    volts = {net: value for net, (_, value) in feeds.items()}

    # PLACEMENT AND REGIONS
    columns, rows = (int(count) for count in args.regions.split("x"))
    centres, die, rails = read_placement(args.def_file, read_macros(args.lefs))
    regions = Regions(die, columns, rows)
    args.current_limits = current_limits(args.tech_lef)
    if "Metal4" not in args.current_limits:
        return fail(f"no DCCURRENTDENSITY AVERAGE for Metal4 in {args.tech_lef}")
    args.rail_index = collections.defaultdict(list)
    for box in rails:
        for bucket in range(int(box[0] // 10), int(box[2] // 10) + 1):
            args.rail_index[bucket].append(box)
    report = [f"typical corner, {supply:g} V; feed points: "
              + ", ".join(f"{net} {count}" for net, (count, _) in sorted(feeds.items()))]

    if args.from_run:
        return scaled_run(args, volts, supply, report, started)

    # CORNER
    args.typical_spef = os.path.join(args.out, "typical.spef")
    scale = write_typical_spef(args.spef, args.typical_spef)
    if scale is None:
        return fail(f"no *C_UNIT line in {args.spef}")
    report.append(f"parasitics: {args.spef} with its capacitance scale {scale:g} taken back to 1")

    # AVERAGE ACTIVITY OF THE WORKLOAD
    base = args.models + [args.netlist, args.bench] + args.plusargs
    sources = {run: base + [f"+test={run}"] for run in RUNS}
    code, log = simulate(args.run, sources["workload"], os.path.join(args.out, "workload"), args.timeout)
    figures = read_figures(log)
    if code != 0 or "BENCH PASS" not in log or "idle_to_ns" not in figures:
        return fail(f"workload run: exit {code}, log in {args.out}/workload/sim.log")
    drivers = read_layout_drivers(args.def_file, read_outputs(args.models))
    average_dir = os.path.join(args.out, "average")
    average = os.path.join(average_dir, "activity.saif")
    if os.path.exists(average):
        os.remove(average)
    end = round(figures["idle_to_ns"] * 1000 / args.tick_ps)
    command = args.window_run.replace("{activity}", average).replace("{from}", "0").replace("{to}", str(end))
    code, _ = simulate(command, sources["workload"], average_dir, args.timeout)
    if code != args.window_exit or not os.path.exists(average):
        return fail(f"average window run: exit {code}, log in {average_dir}/sim.log")
    header, scope, average_nets = read_saif(average)
    duration_ps = saif_duration_ps(header)
    if abs(duration_ps - end * args.tick_ps) > 0.005 * end * args.tick_ps:
        return fail(f"average window: {duration_ps / 1000:.0f} ns recorded, {end * args.tick_ps / 1000:.0f} asked")
    matched = write_driver_saif(os.path.join(average_dir, "drivers.saif"), header, scope, average_nets, drivers)
    if matched < 0.95 * len(average_nets):
        return fail(f"average window: {matched} of {len(average_nets)} nets driven in the layout")
    scope_name = "/".join(unescape(name) for name in scope)
    powers = power_of(args, [("average", os.path.join(average_dir, "drivers.saif"), scope_name)], args.out, True)
    if powers is None:
        return 1
    average_power = sum(entry["total"] for entry in powers["average"][0].values())
    report.append(f"average: workload from 0 to {figures['idle_to_ns']:.0f} ns, {average_power * 1e3:.2f} mW")

    # ENERGY OF EVERY CYCLE
    shutil.rmtree(os.path.join(args.out, "cycles"), ignore_errors=True)
    weights, macros, unweighted, unplaced = toggle_weights(args.netlist, args.models, args.libs, header,
                                                           average_nets, powers["average"][0], regions, centres)
    if unplaced:
        return fail(f"{len(unplaced)} cells of the netlist not placed in the DEF, such as {unplaced[0]}")
    module = os.path.join(args.out, "cycle_dump.sv")
    write_dump_module(module, args.scope)
    records = {}
    activities = []
    chosen = {category: [] for category in CATEGORIES}
    for run in RUNS:
        reader = CycleReader(weights, macros, ("clk_core", "s_axis_tvalid", "s_axis_tready", "m_axis_tvalid",
                                                "m_axis_tready"), args.candidates, args.idle_cycles, args.resume_cycles,
                             regions)
        out_dir = os.path.join(args.out, run)
        code, log = run_with_dump(args, sources[run] + [module], reader, out_dir)
        if reader.error:
            return fail(f"{run} run: {reader.error}")
        if code != 0 or "BENCH PASS" not in log or len(reader.energy) < 2:
            return fail(f"{run} run with its dump: exit {code}, {len(reader.energy)} cycles, log in {out_dir}/sim.log")
        tick_ps = ticks_ps(reader.timescale)
        period = (reader.starts[-1] - reader.starts[0]) / (len(reader.starts) - 1) * tick_ps
        records[run] = {"energy": reader.energy, "starts": reader.starts, "accepted": reader.accepted,
                        "beats": reader.beats, "tick_ps": tick_ps}
        windows = ", ".join(f"{cycle} ({reader.starts[cycle] * tick_ps / 1e3:.1f} ns)" for cycle in reader.windows)
        report.append(f"{run}: {len(reader.energy)} cycles of {period:.0f} ps, {sum(reader.accepted)} samples "
                      f"accepted, {len(weights)} nets and {len(macros)} SRAMs weighted, {unweighted} "
                      f"cells without an energy, {reader.unmatched} weighted nets not in the dump")
        report.append(f"  resume windows ({args.resume_cycles} cycles from a sample that follows more than "
                      f"{args.idle_cycles} cycles without one) at cycles {windows or 'none'}")
        records[run]["regional"] = reader.regional
        for (pool, region), heap in reader.heaps.items():
            category = run if pool == "run" else "resume"
            chosen[category] += [(run, cycle, region) for _, cycle in heap]
        problem = write_cycles(args, run, sources[run], reader, drivers, scope_name, activities)
        if problem:
            return fail(problem)
    if not chosen["resume"]:
        return fail("no resume window in either run")
    cycle_powers = power_of(args, activities, os.path.join(args.out, "cycles"))
    if cycle_powers is None:
        return 1

    # HIGHEST CYCLES IN TOTAL AND BY REGION
    kept = collections.defaultdict(lambda: {"categories": set(), "regions": set(), "total": set()})
    for category in CATEGORIES:
        for run, cycle, region in chosen[category]:
            entry = kept[(run, cycle)]
            entry["categories"].add(category)
            (entry["total"] if region is None else entry["regions"]).add(category if region is None else region)
    for category in CATEGORIES:
        rows = []
        for run, cycle in sorted({(run, cycle) for run, cycle, region in chosen[category] if region is None}):
            _, real, _ = cycle_powers[f"{run}_{cycle}"]
            length_ps = (records[run]["starts"][cycle + 1] - records[run]["starts"][cycle]) * records[run]["tick_ps"]
            proxy = records[run]["energy"][cycle] / (length_ps * 1e-12)
            rows.append((real, run, cycle, proxy))
        rows.sort(reverse=True)
        report.append(f"{category} by total (estimate from toggles, then power tool, mW): " + "; ".join(
            f"{run} cycle {cycle} {proxy * 1e3:.2f} / {real * 1e3:.2f}" for real, run, cycle, proxy in rows))
    for category in CATEGORIES:
        report.append(f"{category} by region (highest cycle, its energy in the region in pJ):")
        for region in range(regions.count):
            picks = [(run, cycle) for run, cycle, one in chosen[category] if one == region]
            report.append(f"  {regions.name(region)}: " + ", ".join(
                f"{run} cycle {cycle} {records[run]['regional'][cycle][region] * 1e12:.1f}" for run, cycle in picks))

    solutions = [("average", os.path.join(args.out, "average_power.tsv"))]
    write_power_table(solutions[0][1], powers["average"][0])
    description = {"average": f"average of the workload, {average_power * 1e3:.2f} mW"}
    saved = {}
    for (run, cycle), entry in sorted(kept.items()):
        name = f"{run}_{cycle}"
        table, real, groups = cycle_powers[name]
        solutions.append((name, table))
        start_ns = records[run]["starts"][cycle] * records[run]["tick_ps"] / 1e3
        parts = ", ".join(f"{label} {groups[group]['total'] * 1e3:.1f}" for group, label in GROUPS)
        reasons = [f"highest total of {category}" for category in sorted(entry["total"])]
        if entry["regions"]:
            reasons.append("highest of " + " ".join(regions.name(region).split(" (")[0].replace("region ", "")
                                                    for region in sorted(entry["regions"])))
        text = (f"{run} cycle {cycle} at {start_ns:.2f} ns, {real * 1e3:.2f} mW ({parts}), "
                f"{describe(records[run], cycle)}; {', '.join(sorted(entry['categories']))}; {'; '.join(reasons)}")
        description[name] = text
        saved[name] = {"table": table, "text": text}
    with open(os.path.join(args.out, "kept.json"), "w") as saved_file:
        json.dump(saved, saved_file, indent=1)
    return judge(args, solutions, description, volts, supply, report, started)


def scaled_run(args, volts, supply, report, started):
    """The worst cycles of an earlier run, with their currents scaled."""
    saved_path = os.path.join(args.from_run, "worst.json")
    if not os.path.exists(saved_path):
        return fail(f"no worst cycles in {args.from_run}: run the check first")
    with open(saved_path) as saved_file:
        saved = json.load(saved_file)
    solutions = []
    description = {}
    for name, entry in saved.items():
        table = os.path.join(args.out, f"{name}_power.tsv")
        with open(entry["table"]) as source, open(table, "w") as target:
            for line in source:
                instance, power = line.rstrip("\n").split("\t")
                target.write(f"{instance}\t{float(power) * args.scale:.6e}\n")
        solutions.append((name, table))
        description[name] = f"{entry['text']}, currents times {args.scale:g}"
    return judge(args, solutions, description, volts, supply, report, started)


def judge(args, solutions, description, volts, supply, report, started):
    drops = solve_grid(args, solutions, volts, args.out)
    if drops is None:
        return 1
    failed = 0
    lines = []
    for name, _ in solutions:
        lines.append(f"{name}: {description[name]}")
        for net, (drop, instance, x, y) in sorted(drops[name].items()):
            lines.append(f"  {net} drop {drop * 1e3:.3f} mV, {100 * drop / supply:.3f}% of {supply:g} V, "
                         f"at {instance} ({x:.1f}, {y:.1f})")

    # CURRENT DENSITY
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip([name for name, _ in solutions],
                           pool.map(lambda pair: grid_shares(args, os.path.join(args.out, pair[0])), solutions)))
    shares = {}
    for name, (shares[name], problems) in results.items():
        for problem in problems:
            failed = fail(f"grid currents of {name}: {problem}")
        if shares[name] is None:
            return 1
    table = ["largest share of the kit's average current limit, by layer:"]
    for name, _ in solutions:
        for (layer, net), (share, largest, limit, element) in sorted(shares[name].items()):
            table.append(f"  {name} {net} {layer}: {share:.1f}% ({largest:.4f} of {limit:.3f} mA, {element})")
        share, layer, net = max((share, layer, net) for (layer, net), (share, _, _, _) in shares[name].items())
        lines.append(f"{name}: largest share of a current limit {share:.1f}% ({net} {layer})")
    cycle_names = [name for name, _ in solutions if name != "average"]
    worst_share = max((shares[name][key][0], name, key) for name in cycle_names for key in shares[name])
    metal4 = [(shares[name][key][0], name, key[1]) for name in cycle_names for key in shares[name]
              if key[0] == "Metal4"]
    if metal4:
        share, name, net = max(metal4)
        lines.append(f"Metal4 SRAM pins: largest share {share:.1f}% ({net}, {name})")

    # RESULTS
    results = []
    worst = {}
    for net in sorted(volts):
        if "average" in drops:
            results.append(f"average_drop_{net}_pct {100 * drops['average'][net][0] / supply:.3f}")
        name = max(cycle_names, key=lambda one: drops[one][net][0])
        worst[net] = name
        results.append(f"worst_cycle_drop_{net}_pct {100 * drops[name][net][0] / supply:.3f}")
        results.append(f"worst_cycle_{net} {name}: {description[name]}")
    with open(os.path.join(args.out, "cycle_drop.txt"), "w") as report_file:
        report_file.write("\n".join(report + lines + results + table) + "\n")
    print("\n".join(report + lines + results))
    if not args.from_run:
        with open(os.path.join(args.out, "worst.json"), "w") as saved_file:
            json.dump({name: {"table": dict(solutions)[name], "text": description[name]}
                       for name in sorted(set(worst.values()))}, saved_file, indent=1)

    for net, name in sorted(worst.items()):
        percent = 100 * drops[name][net][0] / supply
        if percent > args.limit:
            failed = fail(f"worst-cycle drop {net} {percent:.3f}% is over the specification's {args.limit:g}% "
                          f"a rail ({description[name]})")
        if percent > args.share:
            failed = fail(f"worst-cycle drop {net} {percent:.3f}% is over the block's {args.share:g}% share "
                          f"({description[name]})")
        else:
            print(f"PASS worst-cycle drop {net} {percent:.3f}% within the block's {args.share:g}% share and "
                  f"{args.limit:g}% a rail ({description[name]})")
    if "average" in shares:
        for (layer, net), (share, _, _, element) in sorted(shares["average"].items()):
            if share > 100:
                failed = fail(f"grid current {net} {layer} at average power uses {share:.1f}% of the kit's limit")
    elapsed = time.time() - started
    print(f"cycle drop run time {elapsed:.0f} s")
    summary = ", ".join(f"{net} {100 * drops[name][net][0] / supply:.3f}% ({name}, at "
                        f"{drops[name][net][1]})" for net, name in sorted(worst.items()))
    print(f"SUMMARY cycle-drop: worst drop {summary} over {len(cycle_names)} cycles, "
          f"share {args.share:g}%; largest current share {worst_share[0]:.1f}% ({worst_share[2][1]} "
          f"{worst_share[2][0]}, {worst_share[1]}); {elapsed:.0f} s")
    return failed


if __name__ == "__main__":
    sys.exit(main())

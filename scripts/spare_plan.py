import fnmatch
import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
FLOP = re.compile(r"sg13g2_s?df")


def read_plan(path):
    """Units with their mix and name patterns, the kinds of a group and the reach figures."""
    plan = {"units": {}, "mixes": {}, "kinds": [], "reach": {}}
    with open(path) as plan_file:
        for line in plan_file:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "unit":
                plan["units"][words[1]] = words[3:]
                plan["mixes"][words[1]] = words[2]
            elif words[0] == "kind":
                plan["kinds"].append({"kind": words[1], "master": words[2],
                                      "control": int(words[3]), "datapath": int(words[4])})
            elif words[0] == "reach":
                plan["reach"][words[1]] = float(words[2])
            else:
                raise ValueError(f"{path}: unknown line '{line.strip()}'")
    return plan


def read_components(path):
    """Placed cells of a DEF: name, master and lower-left corner in um."""
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    cells = []
    for match in COMPONENT.finditer(section):
        name, master, x, y, orient = match.groups()
        cells.append({"name": name.replace("\\", ""), "master": master,
                      "x": int(x) / units, "y": int(y) / units, "orient": orient})
    return cells, text, units


def unit_of(name, units):
    for unit, patterns in units.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


def unit_registers(cells, units):
    registers = {unit: [] for unit in units}
    for cell in cells:
        if FLOP.match(cell["master"]) and not cell["name"].startswith("spare_"):
            unit = unit_of(cell["name"], units)
            if unit:
                registers[unit].append(cell)
    return registers


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def read_sizes(lef_paths):
    """Cell sizes in um from LEF."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes.setdefault(name, (float(words[1]), float(words[3])))
                    name = None
    return sizes


def read_rows(text, units):
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append({"x": int(x) / units, "y": int(y) / units, "orient": orient,
                     "sites": int(count), "step": int(step) / units})
    return rows


def read_pins(lef_paths, masters):
    """Box of each signal pin's Metal1 shapes, in the cell's own um."""
    pins = {}
    for path in lef_paths:
        with open(path) as lef_file:
            text = lef_file.read()
        for master in masters:
            match = re.search(r"^MACRO %s\n(.*?)^END %s" % (master, master), text, re.S | re.M)
            if not match:
                continue
            boxes = []
            for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", match.group(1), re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", body):
                    continue
                rects = [tuple(float(value) for value in rect.split())
                         for rect in re.findall(r"RECT ([-\d. ]+);", body)]
                boxes.append((min(r[0] for r in rects), min(r[1] for r in rects),
                              max(r[2] for r in rects), max(r[3] for r in rects)))
            pins[master] = boxes
    return pins

import re

STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain_name(name):
    # Netlists escape names with a leading backslash, the chain report with
    # one before every bracket.
    return name.replace("\\", "")


def read_netlist(path):
    """Split a flat netlist into statements; instances get master, name and pins."""
    with open(path) as netlist_file:
        text = netlist_file.read()
    statements = text.split(";")
    instances = []
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = dict(PIN.findall(match.group(3)))
        instances.append({"master": match.group(1), "name": plain_name(match.group(2)),
                          "pins": pins, "statement": index})
    return statements, instances


def write_netlist(path, statements):
    with open(path, "w") as netlist_file:
        netlist_file.write(";".join(statements))


def connect(statements, instance, pin, net):
    """Point one pin of an instance at another net, in the statement text."""
    index = instance["statement"]
    pattern = re.compile(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin)
    statements[index], count = pattern.subn(lambda m: m.group(1) + net + " " + m.group(2), statements[index])
    if count != 1:
        raise ValueError(f"{instance['name']} has no pin {pin}")
    instance["pins"][pin] = net


def read_outputs(model_files):
    """Output pins of every cell, from the kit's Verilog models."""
    outputs = {}
    for path in model_files:
        with open(path) as model_file:
            text = model_file.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declared in re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body):
                pins.update(word.strip() for word in declared.split(",") if word.strip())
            outputs[name] = pins
    return outputs


def net_drivers(instances, outputs):
    """Map each net to the instance and pin that drive it."""
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in outputs.get(instance["master"], ()):
                drivers[net] = (instance, pin)
    return drivers


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None

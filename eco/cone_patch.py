import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from netlist import read_netlist, read_outputs  # noqa: E402

PREFIX = "eco1_"


# Cones end at registers, latches, clock gates and macros, and at ports.
def is_cut(master):
    return re.match(r"sg13g2_(s?df|dl|s?lgcp)|RM_", master) is not None


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the edits that copy the fan-in cones of changed "
                                     "registers from a new synthesis into a routed database.")
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog models")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    outputs = read_outputs(args.models)
    _, instances = read_netlist(args.netlist)
    by_name = {instance["name"]: instance for instance in instances}
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in outputs.get(instance["master"], ()):
                drivers[net] = (instance, pin)

    # CONES
    cells = {}
    cell_order = []
    leaves = set()

    def reference(net):
        if re.fullmatch(r"\d+'b[01]", net):
            sys.exit(f"cone_patch: constant {net} in a cone; tie cells are expected")
        if net not in drivers:
            port = net.replace("\\", "").strip()
            leaves.add(("port", port))
            return f"port {tcl_word(port)}"
        instance, pin = drivers[net]
        if is_cut(instance["master"]):
            leaves.add((instance["name"], pin))
            return f"pin {tcl_word(instance['name'])} {pin}"
        copy(instance)
        return f"net {tcl_word(PREFIX + 'net' + instance['name'].strip('_'))}"

    def copy(instance):
        if instance["name"] in cells:
            return
        cells[instance["name"]] = None
        connections = []
        for pin, net in sorted(instance["pins"].items()):
            connections.append(f"{pin} {{{reference(net)}}}")
        cells[instance["name"]] = connections
        cell_order.append(instance["name"])

    targets = []
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    for register in changed:
        if register not in by_name:
            sys.exit(f"cone_patch: register {register} is not in {args.netlist}")
        targets.append((register, reference(by_name[register]["pins"]["D"])))

    # EDIT LISTS
    with open(args.out, "w") as out:
        out.write("set eco_cells {\n")
        for name in cell_order:
            instance = by_name[name]
            new_name = PREFIX + name.strip("_")
            out.write(f"  {{{new_name} {instance['master']} {{{' '.join(cells[name])}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for register, source in targets:
            out.write(f"  {{{tcl_word(register)} D {{{source}}}}}\n")
        out.write("}\n")
    print(f"cone_patch: {len(targets)} registers changed, {len(cell_order)} cells in their cones, "
          f"{len(leaves)} cone inputs")
    for register, _ in targets:
        print(f"  {register}")


if __name__ == "__main__":
    main()

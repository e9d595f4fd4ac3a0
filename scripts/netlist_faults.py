#!/usr/bin/env python3

import argparse
import sys

from netlist import connect, is_buffer, is_flop, net_drivers, plain_name, read_netlist, read_outputs, write_netlist


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if words and words[0] == "chain":
                chains.append([])
            elif words:
                chains[-1].append(plain_name(words[0]))
    return chains


def swap_scan(statements, instances, args):
    # Two scan links of one chain trade places, which drops the flops between
    # them from the chain and loops them on themselves.
    chain = read_chains(args.chains)[args.chain]
    names = [chain[args.first], chain[args.second]]
    first, second = [next(i for i in instances if i["name"] == name) for name in names]
    first_net, second_net = first["pins"]["SCD"], second["pins"]["SCD"]
    connect(statements, first, "SCD", second_net)
    connect(statements, second, "SCD", first_net)
    print(f"chain {args.chain}: scan inputs of {names[0]} and {names[1]} swapped")


def drop_reset(statements, instances, args):
    # The flop behind an output port, through buffers and inverters, keeps its
    # reset pin high.
    drivers = net_drivers(instances, read_outputs(args.models))
    net = args.port
    while True:
        if net not in drivers:
            raise SystemExit(f"no flop drives {args.port}")
        instance, _ = drivers[net]
        if is_flop(instance["master"]):
            break
        if not is_buffer(instance["master"]):
            raise SystemExit(f"{args.port} is driven by {instance['master']} {instance['name']}, not a flop")
        net = instance["pins"]["A"]
    connect(statements, instance, "RESET_B", "1'b1")
    print(f"{args.port}: {instance['name']} has lost its reset")


def bypass_gates(statements, instances, args):
    # Every gate in the named unit, or every one whose name holds --gate,
    # becomes a buffer from its clock input.
    count = 0
    for instance in instances:
        if instance["master"] == "sg13g2_slgcp_1" and instance["name"].startswith(args.unit) \
                and args.gate in instance["name"]:
            clock, gated_clock = instance["pins"]["CLK"], instance["pins"]["GCLK"]
            statements[instance["statement"]] = (f"\n sg13g2_buf_1 \\{instance['name']}_bypass "
                                                 f"(.A({clock} ),\n    .X({gated_clock} ))")
            count += 1
    label = " ".join(word for word in (args.unit, args.gate) if word)
    if count == 0:
        raise SystemExit(f"{label}: no clock gate")
    print(f"{label}: {count} clock gates bypassed")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one fault put in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    scan = faults.add_parser("swap-scan")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--chain", type=int, default=3)
    scan.add_argument("--first", type=int, default=100)
    scan.add_argument("--second", type=int, default=110)
    reset = faults.add_parser("drop-reset")
    reset.add_argument("--models", nargs="+", required=True)
    reset.add_argument("--port", default="s_axis_tready")
    gates = faults.add_parser("bypass-gates")
    gates.add_argument("--unit", default="u_line_buffer")
    gates.add_argument("--gate", default="")
    args = parser.parse_args()

    statements, instances = read_netlist(args.netlist)
    {"swap-scan": swap_scan, "drop-reset": drop_reset, "bypass-gates": bypass_gates}[args.fault](
        statements, instances, args)
    write_netlist(args.out, statements)
    return 0


if __name__ == "__main__":
    sys.exit(main())

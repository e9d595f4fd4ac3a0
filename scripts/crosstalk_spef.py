#!/usr/bin/env python3

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Bounding SPEF files with coupling capacitance grounded at a factor")
parser.add_argument("--spef", required=True, help="extracted SPEF with coupling capacitances")
parser.add_argument("--slews", nargs="*", default=[], help="net slews of the timing runs at the same corner")
parser.add_argument("--late", required=True, help="SPEF for late arrivals")
parser.add_argument("--early", help="SPEF for early arrivals")
parser.add_argument("--uniform-late", type=float, help="one factor for every pair in the late SPEF")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

# Opposite switching counts a coupling twice and switching alike drops it.
# Where the aggressor switches faster than the victim, the wider factors
# hold. An aggressor held constant in every mode is a ground.
LATE_FACTOR = 2.0
EARLY_FACTOR = 0.0
LATE_WIDE = 3.0
EARLY_WIDE = -1.0


def fail(text):
    print(f"FAIL crosstalk SPEF: {text}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


for path in [args.spef] + args.slews:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# NET SLEWS
# Per net: the fastest slew at a driver pin, the slowest at any pin, and
# whether every pin is constant. Both modes' runs are merged.
fastest = {}
slowest = {}
quiet = {}
for slew_file in args.slews:
    lines = 0
    with open(slew_file) as slews:
        for line in slews:
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                fail(f"{slew_file}: unreadable line {line.strip()!r}")
            name, driver, slowest_pin, constant = words
            if driver != "-":
                fastest[name] = min(float(driver), fastest.get(name, float("inf")))
            if slowest_pin != "-":
                slowest[name] = max(float(slowest_pin), slowest.get(name, 0.0))
            quiet[name] = quiet.get(name, True) and constant == "1"
            lines += 1
    if lines == 0:
        fail(f"{slew_file} holds no net")

# NAMES AND CONNECTIONS
names = {}
node_net = {}
net_names = {}
section = None
net = None
with open(args.spef) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            net = line.split()[1]
            net_names[net] = plain(names.get(net, net.lstrip("*")))
            section = None
            continue
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if line.startswith(("*CAP", "*RES", "*END", "*PORTS")):
            section = None
            continue
        if section == "map" and line.startswith("*"):
            index, name = line.split(maxsplit=1)
            names[index] = name.strip()
        elif section == "conn" and line.startswith(("*I ", "*P ")):
            node_net[line.split()[1]] = net
if not net_names:
    fail(f"{args.spef} holds no net")


def owner(node):
    if node in node_net:
        return node_net[node]
    prefix = node.split(":")[0]
    return prefix if prefix in net_names else None


def factors(victim, aggressor):
    victim_name = net_names[victim]
    aggressor_name = net_names.get(aggressor)
    if aggressor_name is not None and quiet.get(aggressor_name, False):
        return 1.0, 1.0, "quiet"
    if aggressor_name is None or aggressor_name not in fastest or victim_name not in slowest:
        return LATE_WIDE, EARLY_WIDE, "unknown"
    if fastest[aggressor_name] < slowest[victim_name]:
        return LATE_WIDE, EARLY_WIDE, "faster"
    return LATE_FACTOR, EARLY_FACTOR, "slower"


# BOUNDING FILES
counts = {"quiet": 0, "unknown": 0, "faster": 0, "slower": 0}
ground_total = 0.0
coupling_total = 0.0
negative_nets = 0
late = open(args.late, "w")
early = open(args.early, "w") if args.early else None
outputs = [late] + ([early] if early else [])
scale = None


def write_all(text):
    for output in outputs:
        output.write(text)


def write_net(header, conn, caps, rest):
    global ground_total, coupling_total, negative_nets
    victim = header.split()[1]
    order = []
    late_caps = {}
    early_caps = {}
    for words in caps:
        if len(words) == 3:
            node, value = words[1], float(words[2])
            ground_total += value
            late_factor, early_factor = 1.0, 1.0
        elif len(words) == 4:
            first, second, value = words[1], words[2], float(words[3])
            if owner(first) == victim:
                node, other = first, second
            elif owner(second) == victim:
                node, other = second, first
            else:
                fail(f"coupling {' '.join(words)} touches no node of net {victim}")
            coupling_total += value
            late_factor, early_factor, kind = factors(victim, owner(other))
            counts[kind] += 1
            if args.uniform_late is not None:
                late_factor = args.uniform_late
        else:
            fail(f"unreadable capacitance {' '.join(words)} in net {victim}")
        if node not in late_caps:
            order.append(node)
            late_caps[node] = 0.0
            early_caps[node] = 0.0
        late_caps[node] += late_factor * value
        early_caps[node] += early_factor * value
    for output, node_caps in ((late, late_caps), (early, early_caps)):
        if output is None:
            continue
        total = sum(node_caps.values())
        if output is early and total < 0:
            negative_nets += 1
        output.write(f"*D_NET {victim} {total:.7g}\n")
        output.writelines(conn)
        output.write("*CAP\n")
        for index, node in enumerate(order, 1):
            output.write(f"{index} {node} {node_caps[node]:.7g}\n")
        output.writelines(rest)


with open(args.spef) as spef:
    header = None
    for line in spef:
        if header is None:
            if line.startswith("*D_NET"):
                header = line
                conn, caps, rest = [], [], []
                part = conn
            else:
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                write_all(line)
            continue
        if line.startswith("*CAP"):
            part = caps
        elif line.startswith("*RES"):
            part = rest
            rest.append(line)
        elif line.startswith("*END"):
            rest.append(line)
            write_net(header, conn, caps, rest)
            header = None
        elif part is caps:
            if line.strip():
                caps.append(line.split())
        else:
            part.append(line)
    if header is not None:
        fail(f"{args.spef} ends inside net {header.split()[1]}")
for output in outputs:
    output.close()
if scale is None:
    fail(f"{args.spef} has no *C_UNIT line")

# SUMMARY
pairs = sum(counts.values())
wide = counts["faster"] + counts["unknown"]
share = coupling_total / (coupling_total + ground_total)
lines = [
    f"coupling ends {pairs}: {counts['slower']} at {LATE_FACTOR:g} and {EARLY_FACTOR:g}, "
    f"{wide} at {LATE_WIDE:g} and {EARLY_WIDE:g} ({counts['faster']} with a faster aggressor, "
    f"{counts['unknown']} with an untimed net), {counts['quiet']} to a constant net at 1",
    f"coupling {coupling_total * scale:.2f} pF of {(coupling_total + ground_total) * scale:.2f} pF wire "
    f"capacitance summed over the nets ({100 * share:.1f}%)",
    f"nets with a negative early total {negative_nets}",
]
if args.uniform_late is not None:
    lines[0] = f"coupling ends {pairs}, every one at {args.uniform_late:g} in the late file"
    del lines[2]
with open(args.summary, "w") as summary:
    summary.write("\n".join(lines) + "\n")

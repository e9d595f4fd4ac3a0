#!/usr/bin/env python3

import argparse
import collections
import sys

from netlist import is_buffer, is_flop, net_drivers, read_netlist, read_outputs

CLOCK_GATE = "sg13g2_slgcp_1"


def clock_source(net, drivers):
    """Follow a clock net back through buffers and inverters to its source."""
    for _ in range(64):
        if net not in drivers:
            return "port or undriven"
        instance, pin = drivers[net]
        if instance["master"] == CLOCK_GATE and pin == "GCLK":
            return "gate"
        if not is_buffer(instance["master"]):
            return instance["master"]
        net = instance["pins"]["A"]
    return "loop"


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--minimum", type=float, required=True)
    args = parser.parse_args()

    _, instances = read_netlist(args.netlist)
    drivers = net_drivers(instances, read_outputs(args.models))
    flops = [i for i in instances if is_flop(i["master"])]
    if not flops:
        print("FAIL no flops in the netlist")
        return 1

    # Ungated flops by unit and by what drives their clock
    ungated = collections.Counter()
    gated = 0
    for flop in flops:
        source = clock_source(flop["pins"].get("CLK"), drivers)
        if source == "gate":
            gated += 1
        else:
            ungated[(flop["name"].split(".")[0], source)] += 1
    for (unit, source), count in sorted(ungated.items()):
        print(f"  ungated {count:5d}  {unit} (clock from {source})")

    share = 100.0 * gated / len(flops)
    print(f"flops {len(flops)}, behind a clock gate {gated}, gates "
          f"{sum(1 for i in instances if i['master'] == CLOCK_GATE)}")
    print(f"gated_flop_share_pct {share:.1f}")
    if share < args.minimum:
        print(f"FAIL gated flop share {share:.1f}% is under {args.minimum}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import statistics
import sys

from netlist import is_flop, net_drivers, read_netlist, read_outputs

UNITS = (
    ("window register file", r"g_bank\[\d+\]\.u_window_bank\."),
    ("lanes", r"g_lane\[\d+\]\.u_element_lane\."),
    ("crossbar", r"u_product_crossbar\."),
    ("line buffers", r"u_line_buffer\."),
    ("calibration table", r"u_cal_table\."),
    ("sample input", r"u_sample_input\."),
    ("window sequencer", r"u_window_sequencer\."),
    ("pixel output", r"u_pixel_output\."),
    ("register port and settings", r"u_(ahb_port|core_registers|core_reset|fabric_reset)\."),
)
CLOCK_KINDS = ("trunk and taps", "subtree pads", "tree buffers", "leaf buffers", "coarse gates", "fine gates")
KINDS = ("SRAM", "flops", "coarse gates", "fine gates", "trunk and taps", "subtree pads", "tree buffers", "leaf buffers",
         "logic", "repair buffers", "hold buffers", "port buffers", "scan", "other")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def kind_of(name, master):
    leaf = name.split(".")[-1]
    if master.startswith("RM_IHPSG13"):
        return "SRAM"
    if is_flop(master):
        return "flops"
    if "lgcp" in master:
        return "coarse gates" if ".u_unit_gate." in name else "fine gates"
    if re.match(r"clkbuf_\d+_\d+_\d+_clk_core|clock_(free|sram|port)", leaf):
        return "trunk and taps"
    if leaf.startswith("clock_pad"):
        return "subtree pads"
    if leaf.startswith("clkbuf_leaf"):
        return "leaf buffers"
    if leaf.startswith(("clkbuf", "clkload")):
        return "tree buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith(("input", "output")) or leaf.endswith("_pin_buffer"):
        return "port buffers"
    if leaf.startswith(("rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "remap", "wire")):
        return "repair buffers"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "other"
    return "logic"


def cone_units(instances, outputs):
    """Give each unnamed cell the unit of the registers and macros that its output reaches first."""
    drivers = net_drivers(instances, outputs)
    loads = collections.defaultdict(list)
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin not in outputs.get(instance["master"], ()):
                loads[net].append(instance)
    units = {}
    for instance in instances:
        units[instance["name"]] = unit_of(instance["name"])
    memo = {}

    def reach(instance, depth):
        name = instance["name"]
        if units[name] is not None and (is_flop(instance["master"]) or instance["master"].startswith("RM_")
                                        or depth > 0 and units[name]):
            return collections.Counter({units[name]: 1})
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        found = collections.Counter()
        if depth < 40:
            for pin, net in instance["pins"].items():
                if pin in outputs.get(instance["master"], ()):
                    for load in loads[net]:
                        found.update(reach(load, depth + 1))
        memo[name] = found
        return found

    sys.setrecursionlimit(10000)
    for instance in instances:
        if units[instance["name"]] is None:
            found = reach(instance, 0)
            if found:
                units[instance["name"]] = found.most_common(1)[0][0]
    return units


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power of each instance by unit and by kind.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the netlist that the power was read on")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--activity", help="activity.tcl of the same run, for the flops' clock pins")
    parser.add_argument("--groups", type=int, default=12, help="register groups to list")
    args = parser.parse_args()

    _, instances = read_netlist(args.netlist)
    outputs = read_outputs(args.models)
    units = cone_units(instances, outputs)
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        sys.exit("FAIL no instances in " + args.instances)

    clock_edges = {}
    data_toggles = {}
    if args.activity:
        setting = re.compile(r'set "::so::activity\((.*)\.(CLK|Q)\)" \{(\S+) (\S+)\}')
        for line in open(args.activity):
            match = setting.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                table = clock_edges if match.group(2) == "CLK" else data_toggles
                table[name] = float(match.group(3)) / 2 if match.group(2) == "CLK" else float(match.group(3))

    # Energy of one clock cycle at a flop's clock pin, from flops whose
    # output never toggles in the workload.
    idle_energy = [float(row["internal_w"]) / clock_edges[row["instance"]] for row in rows
                   if is_flop(row["cell"]) and clock_edges.get(row["instance"], 0) > 1e6
                   and data_toggles.get(row["instance"], 1) == 0]
    clock_pin_energy = statistics.median(idle_energy) if idle_energy else None

    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_kind = collections.defaultdict(lambda: collections.Counter())
    total = collections.Counter()
    unplaced = 0
    for row in rows:
        name = row["instance"]
        kind = kind_of(name, row["cell"])
        unit = units.get(name)
        unplaced += name not in units
        if kind in CLOCK_KINDS:
            unit = "clock network"
        elif unit is None:
            unit = "ports and unassigned"
        figures = collections.Counter({
            "cells": 0 if kind == "other" else 1,
            "internal": float(row["internal_w"]) * 1e3,
            "switching": float(row["switching_w"]) * 1e3,
            "leakage": float(row["leakage_w"]) * 1e3,
            "total": float(row["total_w"]) * 1e3})
        if kind == "flops" and clock_pin_energy is not None:
            figures["clock pins"] = clock_pin_energy * clock_edges.get(name, 0) * 1e3
        by_unit[unit].update(figures)
        by_kind[kind].update(figures)
        total.update(figures)
    if unplaced:
        print(f"note: {unplaced} instances of the power table are not in the netlist")

    def table(title, groups):
        print(f"{title:28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} "
              f"{'share':>6s}")
        for name, figures in sorted(groups.items(), key=lambda item: -item[1]["total"]):
            print(f"{name:28s} {figures['cells']:6.0f} {figures['internal']:9.3f} {figures['switching']:9.3f} "
                  f"{figures['leakage']:8.4f} {figures['total']:9.3f} {100 * figures['total'] / total['total']:5.1f}%")
        print(f"{'all':28s} {total['cells']:6.0f} {total['internal']:9.3f} {total['switching']:9.3f} "
              f"{total['leakage']:8.4f} {total['total']:9.3f}")
        print()

    table("unit", by_unit)
    table("kind", by_kind)
    groups = collections.defaultdict(collections.Counter)
    for row in rows:
        if is_flop(row["cell"]):
            group = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", row["instance"]))
            groups[group].update({"flops": 1, "total": float(row["total_w"]) * 1e3,
                                  "clock pins": (clock_pin_energy or 0) * clock_edges.get(row["instance"], 0) * 1e3})
    print(f"{'largest register groups':60s} {'flops':>6s} {'total mW':>9s} {'clock pins':>10s}")
    for group, figures in sorted(groups.items(), key=lambda item: -item[1]["total"])[:args.groups]:
        print(f"{group:60s} {figures['flops']:6.0f} {figures['total']:9.3f} {figures['clock pins']:10.3f}")
    print()

    if clock_pin_energy is not None:
        print(f"flop clock pins: {clock_pin_energy * 1e15:.1f} fJ a clock cycle, "
              f"{by_kind['flops']['clock pins']:.3f} mW of the flops' {by_kind['flops']['total']:.3f} mW")
        for unit, figures in sorted(by_unit.items(), key=lambda item: -item[1]["clock pins"]):
            if figures["clock pins"] > 0:
                print(f"  {unit:28s} {figures['clock pins']:7.3f} mW")


if __name__ == "__main__":
    main()

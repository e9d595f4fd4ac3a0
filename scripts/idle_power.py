#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

from netlist import read_outputs
from simulation import simulate

WINDOWS = ("busy", "idle")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
SAIF_VALUES = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG)\s+\d+\))+)\)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_figures(log):
    figures = {}
    for line in log:
        match = re.match(r"FIGURE (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def unescape(name):
    return name.replace("\\", "")


def saif_name(name):
    # The power tool finds a name with brackets or the divider only when they
    # are escaped, and one with other characters only when they are not.
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_layout_drivers(path, outputs):
    """Map each net of the routed DEF to its driving instance and pin, or to its input port."""
    masters = {}
    drivers = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END"):
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-" and "INPUT" in words and "NET" in words:
                drivers[unescape(words[words.index("NET") + 1])] = (None, words[1])
            elif section == "NETS" and (words[0] == "-" or statement):
                # Connections come before the first option of a net.
                statement = words[1:] if words[0] == "-" else statement + words
                if "+" not in statement and statement[-1] != ";":
                    continue
                end = statement.index("+") if "+" in statement else len(statement) - 1
                for instance, pin in CONNECTION.findall(" ".join(statement[1:end])):
                    # An SRAM's data outputs are bits of a bus.
                    if pin.split("[")[0] in outputs.get(masters.get(instance), ()):
                        drivers[unescape(statement[0])] = (instance, pin)
                statement = []
    return drivers


def read_saif(path):
    """Header, instance path down to the nets, and the values of every net."""
    header = {}
    scope = []
    nets = {}
    with open(path) as saif_file:
        for line in saif_file:
            line = line.strip()
            match = re.match(r"\((TIMESCALE|DURATION)\s+(.*)\)$", line)
            if match:
                header[match.group(1)] = match.group(2)
                continue
            match = re.match(r"\(INSTANCE\s+(\S+)", line)
            if match:
                if nets:
                    raise SystemExit(f"FAIL {path}: instances below the design, expected a flat netlist")
                scope.append(match.group(1))
                continue
            match = SAIF_VALUES.match(line)
            if match:
                nets[unescape(match.group(1))] = match.group(2).strip()
    return header, scope, nets


def saif_duration_ps(header):
    number, unit = re.match(r"([\d.]+)\s*(\w+)", header["TIMESCALE"]).groups()
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit]
    return float(header["DURATION"]) * float(number) * scale


def write_driver_saif(path, header, scope, nets, drivers):
    """Give the toggles of each net to the pin that drives it, where the power tool looks for them."""
    ports = []
    by_instance = {}
    for name, values in nets.items():
        if name not in drivers:
            continue
        instance, pin = drivers[name]
        if instance is None:
            ports.append(f"({saif_name(unescape(pin))} {values})")
        else:
            by_instance.setdefault(instance, []).append(f"({saif_name(pin)} {values})")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    lines += ["(NET"] + ports + [")"]
    for instance, pins in sorted(by_instance.items()):
        lines += [f"(INSTANCE {saif_name(unescape(instance))}", "(NET"] + pins + [")", ")"]
    lines += [")"] * (len(scope) + 1)
    with open(path, "w") as saif_file:
        saif_file.write("\n".join(lines) + "\n")
    return len(ports) + sum(len(pins) for pins in by_instance.values())


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power of the workload run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of the workload run")
    parser.add_argument("--window-run", required=True)
    parser.add_argument("--window-exit", type=int, required=True)
    parser.add_argument("--tick-ps", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc-rules", required=True)
    parser.add_argument("--timer", required=True, help="command that runs the power script")
    parser.add_argument("--maximum", type=float, required=True)
    parser.add_argument("--idle-maximum-mw", type=float, help="bound on the idle power itself")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=400)
    args = parser.parse_args()

    # WORKLOAD RUN
    sources = args.models + [args.netlist, args.bench, "+test=workload"] + args.plusargs
    code, log = simulate(args.run, sources, os.path.join(args.out, "workload"), args.timeout)
    figures = read_figures(log)
    windows = {}
    for window in WINDOWS:
        ends = [figures.get(f"{window}_{end}_ns") for end in ("from", "to")]
        if None not in ends:
            windows[window] = ends
            print(f"{window} window {ends[0]:.0f} to {ends[1]:.0f} ns")
    if code != 0 or "BENCH PASS" not in log or len(windows) != len(WINDOWS):
        print(f"FAIL workload run: exit {code}, {len(windows)} windows, log in {args.out}/workload/sim.log")
        return 1

    # ACTIVITY OF EACH WINDOW
    def record(window):
        out_dir = os.path.join(args.out, window)
        activity = os.path.join(out_dir, "activity.saif")
        if os.path.exists(activity):
            os.remove(activity)
        start, end = (str(round(time * 1000 / args.tick_ps)) for time in windows[window])
        command = args.window_run.replace("{activity}", activity).replace("{from}", start)
        code, _ = simulate(command.replace("{to}", end), sources, out_dir, args.timeout)
        return code, activity

    with concurrent.futures.ThreadPoolExecutor(len(WINDOWS)) as pool:
        runs = dict(zip(WINDOWS, pool.map(record, WINDOWS)))

    drivers = read_layout_drivers(args.def_file, read_outputs(args.models))
    failed = 0
    activities = []
    for window, (code, activity) in runs.items():
        if code != args.window_exit or not os.path.exists(activity):
            print(f"FAIL {window} window run: exit {code}, log in {args.out}/{window}/sim.log")
            failed += 1
            continue
        header, scope, nets = read_saif(activity)
        asked = (windows[window][1] - windows[window][0]) * 1000
        recorded = saif_duration_ps(header)
        if abs(recorded - asked) > 0.005 * asked:
            print(f"FAIL {window} window: {recorded / 1000:.0f} ns recorded, {asked / 1000:.0f} ns asked")
            failed += 1
            continue
        driven = os.path.join(args.out, window, "drivers.saif")
        matched = write_driver_saif(driven, header, scope, nets, drivers)
        print(f"{window} window: {len(nets)} nets, {matched} of them driven in the layout")
        # Nearly every net must find its driver, or the power falls back on guessed activity.
        if matched < 0.95 * len(nets):
            print(f"FAIL {window} window: the activity does not match the layout")
            failed += 1
            continue
        activities += [window, driven, "/".join(unescape(name) for name in scope)]
    if failed:
        return 1

    # POWER
    reports = {window: os.path.join(args.out, f"{window}_power.json") for window in WINDOWS}
    for report in reports.values():
        if os.path.exists(report):
            os.remove(report)
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_LEFS=" ".join(args.lef),
                       POWER_LIBS=" ".join(args.libs), POWER_SDC=args.sdc, POWER_RC_RULES=args.rc_rules,
                       POWER_ACTIVITIES=" ".join(activities), POWER_OUT=args.out)
    with open(os.path.join(args.out, "power.log"), "w") as log_file:
        try:
            code = subprocess.run(args.timer, shell=True, env=environment, stdout=log_file,
                                  stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    if code != 0 or not all(os.path.exists(report) for report in reports.values()):
        print(f"FAIL power run: exit {code}, log in {args.out}/power.log")
        return 1
    power = {}
    for window, report in reports.items():
        with open(report) as report_file:
            groups = json.load(report_file)
        # Standard cells only: the SRAMs and pads are left out.
        power[window] = sum(groups[group]["total"] for group in CELL_GROUPS)
        print(f"{window} power (mW): " + ", ".join(
            f"{group.lower()} {groups[group]['total'] * 1e3:.3f}" for group in CELL_GROUPS + ("Macro",)))

    # RESULTS
    ratio = 100.0 * power["idle"] / power["busy"]
    print(f"idle_power_mw {power['idle'] * 1e3:.3f}")
    print(f"busy_power_mw {power['busy'] * 1e3:.3f}")
    print(f"idle_power_ratio_pct {ratio:.1f}")
    failed = 0
    if ratio > args.maximum:
        print(f"FAIL idle power ratio {ratio:.1f}% is over {args.maximum}%")
        failed = 1
    if args.idle_maximum_mw is not None and power["idle"] * 1e3 > args.idle_maximum_mw:
        print(f"FAIL idle power {power['idle'] * 1e3:.3f} mW is over {args.idle_maximum_mw} mW")
        failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())

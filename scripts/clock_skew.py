#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import subprocess
import sys


def run_corner(args, corner, libs):
    """One timer session for one corner, since latencies of several corners in one session mix."""
    out_dir = os.path.join(args.out, corner)
    os.makedirs(out_dir, exist_ok=True)
    arrivals = os.path.join(out_dir, "arrivals.txt")
    if os.path.exists(arrivals):
        os.remove(arrivals)
    environment = dict(os.environ, CLOCK_DEF=args.def_file, CLOCK_LEFS=" ".join(args.lef),
                       CLOCK_LIBS=" ".join(libs), CLOCK_SDC=args.sdc, CLOCK_RC_RULES=args.rc_rules,
                       CLOCK_OUT=out_dir)
    with open(os.path.join(out_dir, "timer.log"), "w") as log_file:
        try:
            code = subprocess.run(args.timer, shell=True, env=environment, stdout=log_file,
                                  stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    pins = []
    if code == 0 and os.path.exists(arrivals):
        with open(arrivals) as arrival_file:
            for line in arrival_file:
                clock, kind, pin, late, early = line.split()
                pins.append((clock, kind, pin, float(late), float(early)))
    return code, pins


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of the routed tree")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc-rules", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"))
    parser.add_argument("--max-skew", nargs="+", required=True, metavar="CLOCK=NS")
    parser.add_argument("--timer", required=True, help="command that runs the arrival script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=500)
    args = parser.parse_args()

    bounds = {clock: float(value) for clock, value in (entry.split("=") for entry in args.max_skew)}
    with concurrent.futures.ThreadPoolExecutor(len(args.corner)) as pool:
        runs = list(pool.map(lambda corner: run_corner(args, corner[0], corner[1:]), args.corner))

    # RESULTS
    failed = 0
    for (corner, *_), (code, pins) in zip(args.corner, runs):
        if code != 0 or not pins:
            print(f"FAIL {corner} corner: timer exit {code}, log in {args.out}/{corner}/timer.log")
            failed += 1
            continue
        for clock, bound in bounds.items():
            flops = sorted((late, early, pin) for name, kind, pin, late, early in pins
                           if name == clock and kind == "flop")
            srams = sorted((late, early, pin) for name, kind, pin, late, early in pins
                           if name == clock and kind == "sram")
            if not flops:
                print(f"FAIL {clock} {corner}: no flop clock pins")
                failed += 1
                continue
            earliest, latest = flops[0], flops[-1]
            early = [flop[1] for flop in flops]
            print(f"{clock} {corner}: {len(flops)} flops, late arrival {earliest[0]:.3f} ns at {earliest[2]}"
                  f" to {latest[0]:.3f} ns at {latest[2]}")
            print(f"{clock} {corner}: early arrival {min(early):.3f} to {max(early):.3f} ns")
            if srams:
                print(f"{clock} {corner}: {len(srams)} SRAM clock pins, late arrival {srams[0][0]:.3f} "
                      f"to {srams[-1][0]:.3f} ns")
                print(f"clock_sram_min_ns_{clock}_{corner} {srams[0][0]:.3f}")
                print(f"clock_sram_max_ns_{clock}_{corner} {srams[-1][0]:.3f}")
            skew = latest[0] - earliest[0]
            print(f"clock_insertion_ns_{clock}_{corner} {latest[0]:.3f}")
            print(f"clock_skew_ns_{clock}_{corner} {skew:.3f}")
            if skew > bound:
                print(f"FAIL clock skew of {clock} at {corner}: {skew:.3f} ns is over {bound} ns")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

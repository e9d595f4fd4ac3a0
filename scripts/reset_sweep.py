import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# The kit's model of the clock gate takes its inputs through nets that only
# its timing checks drive, and the simulator drops those checks, so the gated
# clocks would never rise. This level model of the latch gate stands in.
CLOCK_GATE_CELL = """\
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The bench's build as sign-off makes it, from a random start state.
VERILATE = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique",
            "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]


def build(args):
    object_dir = os.path.join(args.out, "obj")
    cell_path = os.path.join(args.out, "clock_gate_cell.sv")
    with open(cell_path, "w") as cell_file:
        cell_file.write(CLOCK_GATE_CELL)
    sources = [cell_path] + args.models + args.rtl + [args.bench] + ([args.harness] if args.harness else [])
    includes = sorted({"-I" + os.path.dirname(path) for path in args.rtl + [args.bench]})
    command = VERILATE + ["--Mdir", object_dir, "--top-module", args.top] + includes + sources
    compile_command = ["make", "-s", "-C", object_dir, "-f", "Vbench.mk", f"-j{args.jobs}",
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        for step in (command, compile_command):
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return None
    return os.path.join(object_dir, "bench")


def run_seed(binary, args, seed):
    log_path = os.path.join(args.out, f"seed_{seed}.log")
    command = [binary] + args.plusargs.split() + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return seed, "none", f"no end within {args.timeout} s"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    # A run passes only on the bench's own verdict with a clean exit.
    errors = [line for line in lines if line.startswith("ERROR ") or line.startswith("%Error")]
    if any(line.startswith("BENCH FAIL") for line in lines) or any("Assertion failed" in line for line in errors):
        return seed, "fail", errors[0] if errors else "BENCH FAIL"
    if "BENCH PASS" in lines and code == 0 and not errors:
        return seed, "pass", ""
    return seed, "none", f"exit {code}" + (f", {errors[0]}" if errors else "")


def main():
    parser = argparse.ArgumentParser(description="Run one bench test over random start states.")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--harness", help="module bound into the design for every run")
    parser.add_argument("--top", default="sagaing_pre_tb")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=40)
    parser.add_argument("--all-pass", action="store_true", help="fail unless every seed passes")
    parser.add_argument("--label", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    binary = build(args)
    if binary is None:
        print(f"{args.label}: the bench does not build, see {args.out}/build.log")
        return 1

    seeds = range(args.first, args.last + 1)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(binary, args, seed), seeds))

    counts = {"pass": 0, "fail": 0, "none": 0}
    for seed, verdict, reason in results:
        counts[verdict] += 1
        if verdict != "pass":
            print(f"seed {seed}: {'no verdict' if verdict == 'none' else 'fail'}: {reason[:160]}")
    print(f"{args.label}: {counts['pass']} of {len(results)} pass "
          f"({counts['fail']} fail, {counts['none']} without a verdict)")

    if counts["none"] > 0:
        return 1
    if args.all_pass and counts["pass"] != len(results):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

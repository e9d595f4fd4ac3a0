import argparse
import collections
import os
import re
import subprocess
import sys

# Pins whose timing checks against A_CLK decide the run
DECIDING_PINS = ("A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM")
SHOWN = 5


def read_clocks(path):
    periods = {}
    with open(path) as clock_file:
        for line in clock_file:
            name, period = line.split()
            periods[name] = float(period)
    return periods["clk_core"], periods["clk_fabric"]


def sdf_value(triple, delays):
    """One value in ps of an SDF triple such as (0.257::0.281)."""
    parts = triple.strip("()").split(":")
    if len(parts) == 1:
        parts = parts * 3
    value = parts[{"min": 0, "typ": 1, "max": 2}[delays]] or parts[2] or parts[0]
    return round(float(value) * 1000)


def sram_checks(path, delays):
    """For each SRAM instance, its timing checks by limit in ps, as (kind, text) pairs."""
    checks = collections.defaultdict(lambda: collections.defaultdict(list))
    check = re.compile(r"\((SETUP|HOLD|WIDTH|RECOVERY|REMOVAL)\s+\((posedge|negedge) ([\w\[\]]+)\)"
                       r"(?:\s+\((?:posedge|negedge) \w+\))?\s+(\([^)]*\))")
    instance = None
    sram = False
    with open(path) as sdf:
        for line in sdf:
            if "(CELLTYPE" in line:
                sram = '"RM_IHPSG13_' in line
                instance = None
            elif sram and "(INSTANCE" in line:
                instance = line.split("(INSTANCE", 1)[1].strip().rstrip(")").strip().replace("\\", "")
            elif sram and instance:
                match = check.search(line)
                if match:
                    kind, edge, pin, triple = match.groups()
                    text = f"{pin} {'rising' if edge == 'posedge' else 'falling'} {kind.lower()}"
                    checks[instance][sdf_value(triple, delays)].append((kind.lower(), text))
    return checks


def simulate(command, out_dir, timeout):
    log_path = os.path.join(out_dir, "sim.log")
    with open(log_path, "w") as log_file:
        try:
            code = subprocess.run(command, shell=True, stdout=log_file, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {timeout} s"
    with open(log_path, errors="replace") as log_file:
        return code, log_file.read().splitlines()


def trial_at(ends, time_ns):
    """The trial in progress at a time, from the trials' end times."""
    for end, name in ends:
        if time_ns <= end:
            return name
    return "after the last trial"


def main():
    parser = argparse.ArgumentParser(description="Core reset swept across the SRAM cycles of the calibration table")
    parser.add_argument("--release", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--delays", required=True, choices=["min", "typ", "max"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--report-columns", nargs=7, required=True,
                        metavar=("TIME", "INSTANCE", "CELL", "CHECK", "REFERENCE", "EVENT", "LIMIT"))
    parser.add_argument("--step-ps", type=int, required=True)
    parser.add_argument("--band-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    name = f"reset-edge {args.release} {args.corner}"

    for path in [args.netlist, args.sdf, args.clocks, args.bench] + args.models:
        if not os.path.isfile(path):
            print(f"FAIL {name}: {path} is missing")
            return 1
    if not 10 <= args.step_ps <= 20:
        print(f"FAIL {name}: a step of {args.step_ps} ps is outside 10 to 20 ps")
        return 1
    if args.band_ns <= 0:
        print(f"FAIL {name}: a band of {args.band_ns} ns is not positive")
        return 1

    # SIMULATION
    core_period, fabric_period = read_clocks(args.clocks)
    out_dir = os.path.join(args.out, args.corner)
    os.makedirs(out_dir, exist_ok=True)
    report = os.path.join(out_dir, "timing_checks.txt")
    if os.path.exists(report):
        os.remove(report)
    sources = os.path.join(out_dir, "sources.f")
    with open(sources, "w") as source_file:
        source_file.write("\n".join(args.models + [args.netlist, args.bench]) + "\n")
        source_file.write(f"+core_period_ns={core_period}\n+fabric_period_ns={fabric_period}\n")
        source_file.write(f"+step_ps={args.step_ps}\n+band_ns={args.band_ns}\n")
    command = args.run
    for key, value in (("sources", sources), ("sdf", args.sdf), ("delays", args.delays), ("report", report)):
        command = command.replace("{" + key + "}", value)
    code, log = simulate(command, out_dir, args.timeout)

    # BENCH RESULTS
    failed = []
    planned = {}
    trials = collections.Counter()
    outcomes = collections.defaultdict(list)
    faults = []
    late = []
    ends = []
    done = None
    start_ns = None
    window = None
    for line in log:
        match = re.match(r"PLAN (write|read) (\d+) trials", line)
        if match:
            planned[match.group(1)] = int(match.group(2))
        match = re.match(r"PLAN write \d+ trials from (\S+) to (\S+) ns, table_request falls at (\S+) ns", line)
        if match:
            window = tuple(float(value) for value in match.groups())
        match = re.match(r"PLAN period .* trials from (\S+) ns", line)
        if match:
            ends.append((float(match.group(1)), "the reference trials"))
        match = re.match(r"TRIAL (write|read) (\d+) offset (\S+) ns (.*) at (\S+) ns$", line)
        if match:
            kind, trial, offset, result, end = match.groups()
            trials[kind] += 1
            outcomes[kind].append((float(offset), result))
            ends.append((float(end), f"{kind} trial {trial} at {offset} ns"))
        elif line.startswith("START "):
            start_ns = float(line.split()[1])
        elif line.startswith("FAULT "):
            faults.append(line)
        elif line.startswith("LATE "):
            late.append(line)
        elif line.startswith("DONE "):
            done = [int(count) for count in re.findall(r"\d+", line)]
        elif line.startswith(("CLEARED", "REFERENCE", "DELAYS", "PLAN")):
            print(line)
    if code != 0:
        errors = [line.strip() for line in log if re.search(r"error|fatal", line, re.IGNORECASE)]
        failed.append(f"simulator exit {code}{': ' + errors[0] if errors else ''}, log in {out_dir}/sim.log")
    if done is None:
        failed.append("the simulation did not finish")
    elif done != [len(faults), len(late)]:
        failed.append(f"the bench counts {' and '.join(map(str, done))} faults and late resets, "
                      f"and printed {len(faults)} and {len(late)}")
    for kind in ("write", "read"):
        if kind not in planned:
            failed.append(f"no plan of {kind} trials")
        elif trials[kind] != planned[kind]:
            failed.append(f"{trials[kind]} of {planned[kind]} {kind} trials ran")

    # Where the written word turns from old to new
    for kind, results in outcomes.items():
        runs = []
        for offset, result in sorted(results):
            if not runs or runs[-1][0] != result:
                runs.append([result, offset, offset])
            runs[-1][2] = offset
        print(f"{kind} trials: " + ", ".join(f"{result} {first:.3f} to {last:.3f} ns" for result, first, last in runs))

    # BAND AROUND THE GRANT EDGE
    # Write offsets count from the grant edge. A reset more than the band
    # before it must leave the old word, and one after it the new word.
    written = [(offset, result.split()[-1]) for offset, result in outcomes["write"]]
    old = [offset for offset, word in written if word == "old"]
    new = [offset for offset, word in written if word == "new"]
    early_new = [offset for offset in new if offset < -args.band_ns]
    late_old = [offset for offset in old if offset > 0]
    band = (f"old up to {max(old):.3f} ns" if old else "never old") + ", " + \
        (f"new from {min(new):.3f} ns" if new else "never new") + " relative to the grant edge"
    if window is None:
        failed.append("the bench gave no write window")
    else:
        first, last, request_fall = window
        step = args.step_ps / 1000
        if first > -args.band_ns - 1 + step / 2:
            failed.append(f"the write window starts {-first:.3f} ns before the grant edge, "
                          f"less than {args.band_ns + 1:.3f} ns")
        if last < request_fall + 1 - step / 2:
            failed.append(f"the write window ends at {last:.3f} ns, less than 1 ns after table_request "
                          f"falls at {request_fall:.3f} ns")
    if not old or not new:
        failed.append(f"the write trials do not show both values: {band}")

    # TIMING CHECKS AT THE SRAM PINS
    # The report names the instance and the limit but not the pin, so each
    # row is matched to the checks of its SRAM in the SDF that have that
    # limit, those of the kind that the row names first, since setup and hold
    # limits of different pins can agree. Rows from the power-up reset, while
    # the netlist starts from unknowns, are left out.
    deciding = []
    unmatched = []
    others = collections.Counter()
    if start_ns is None:
        failed.append("the bench gave no start of the measured part")
    elif not os.path.isfile(report):
        failed.append(f"no timing check report {report}")
    else:
        limits = sram_checks(args.sdf, args.delays)
        with open(report) as report_file:
            header = report_file.readline().split()
            missing = [column for column in args.report_columns if column not in header]
            if missing:
                failed.append(f"the timing check report has no column {', '.join(missing)}")
                header = args.report_columns
            time_at, instance_at, cell_at, check_at, reference_at, event_at, limit_at = (
                header.index(column) for column in args.report_columns)
            numbers = (time_at, reference_at, event_at, limit_at)
            for number, line in enumerate(report_file, start=2):
                fields = [field.strip() for field in line.split("\t")]
                if len(fields) != len(header) or not all(fields[k].lstrip("-").isdigit() for k in numbers):
                    failed.append(f"line {number} of the timing check report cannot be read")
                    continue
                if not fields[cell_at].startswith("RM_IHPSG13_"):
                    continue
                time_ps, reference_ps, event_ps, limit = (int(fields[k]) for k in numbers)
                if time_ps < start_ns * 1000:
                    continue
                instance = fields[instance_at].removeprefix("tb.dut.")
                found = limits.get(instance, {}).get(limit, [])
                kind = fields[check_at].lstrip("$")
                candidates = sorted({text for check, text in found if check == kind} or {text for _, text in found})
                row = (instance, candidates, limit, event_ps - reference_ps, time_ps / 1000)
                if not candidates:
                    unmatched.append(row)
                elif any(text.split()[0].split("[")[0] in DECIDING_PINS for text in candidates):
                    deciding.append(row)
                else:
                    others[" or ".join(candidates)] += 1

    # VERDICT
    # The summary stands only for a run that reached its verdict.
    if not failed:
        print(f"SUMMARY {name}: {sum(trials.values())} trials, {len(faults)} faults, {len(late)} resets with "
              f"A_MEN high from the third A_CLK edge, {len(deciding)} timing violations at the SRAM pins, {band}")
    for line in faults[:SHOWN]:
        print(line)
    for line in late[:SHOWN]:
        print(line)
    for instance, candidates, limit, distance, time_ns in (deciding + unmatched)[:SHOWN]:
        pins = " or ".join(candidates) if candidates else "no check of the SDF"
        print(f"TIMING {instance}: {pins} ({limit} ps), event {distance / 1000:+.3f} ns from A_CLK at "
              f"{time_ns:.3f} ns, {trial_at(ends, time_ns)}")
    for text, count in sorted(others.items()):
        print(f"other SRAM checks: {count} x {text}")
    if faults:
        failed.append(f"{len(faults)} faults of the table")
    if late:
        failed.append(f"{len(late)} resets with A_MEN high at the third or a later A_CLK edge")
    if early_new:
        failed.append(f"{len(early_new)} write trials more than {args.band_ns:.3f} ns before the grant edge "
                      f"took the new value, the first at {min(early_new):.3f} ns")
    if late_old:
        failed.append(f"{len(late_old)} write trials after the grant edge kept the old value, "
                      f"the last at {max(late_old):.3f} ns")
    if deciding:
        failed.append(f"{len(deciding)} timing violations at the SRAM pins")
    if unmatched:
        failed.append(f"{len(unmatched)} SRAM timing violations match no check of {args.sdf}")
    for reason in failed:
        print(f"FAIL {name}: {reason}")
    if failed:
        return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

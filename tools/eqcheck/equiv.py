import argparse
import os
import re
import shutil
import subprocess
import sys

# An RTL value left open (an x, an undriven net, a case without a default)
# lets any value of the netlist pass there.
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def remove_output(netlist, top, port):
    text = open(netlist).read()
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv: no module {top} in {netlist}")
    ports = [name.strip() for name in match.group(2).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    declaration = re.compile(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda found: "wire" + (found.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output {port} in {netlist}")
    open(netlist, "w").write(text)


def write_reference(args, work, libs):
    files = [os.path.realpath(name) for name in args.files.split()]
    command = ["gatesyn", "ref", "--top", args.top, "-G", f"LANES={args.lanes}",
               "--threads", args.threads, "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for lib in libs:
        command += ["--lib", lib]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command + files, cwd=work, stdout=log, stderr=subprocess.STDOUT):
            sys.exit(f"equiv: the reference could not be written, see {work}/ref.log")
    findings = [line.split()[:2] for line in open(os.path.join(work, "in", "ref.findings")) if line.strip()]
    return sorted({" ".join(words) for words in findings if words[0] in OPEN_KINDS})


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist equal to its RTL or to another netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--files", required=True, help="RTL files, separated by blanks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="a gate netlist to prove against, in place of the RTL")
    parser.add_argument("--out", required=True, help="folder of this job, below build/")
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--after-reset", action="store_true",
                        help="against another netlist, registers free and compared from a reset of both clocks on")
    parser.add_argument("--wall", default="3600", help="time budget in seconds")
    args = parser.parse_args()

    # The checker refuses paths through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with its inputs one level below.
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]

    # DESIGNS
    netlist = os.path.join(inputs, "net.v")
    shutil.copyfile(args.netlist, netlist)
    if args.scan:
        remove_output(netlist, args.top, "scan_out")
    if args.golden:
        golden = os.path.join(inputs, "golden.v")
        shutil.copyfile(args.golden, golden)
        if args.scan:
            remove_output(golden, args.top, "scan_out")
        open_values = []
    else:
        open_values = write_reference(args, work, libs)
        for place in open_values:
            print(f"equiv: the RTL leaves a value open: {place}")
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))

    # JOB
    # Against another netlist the registers pair one to one by name, since
    # layout keeps them; a netlist of changed RTL that holds new clock gates
    # is compared from a reset on, with its registers free. Against the RTL
    # they are free, as synthesis drops constant bits.
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    if args.golden:
        lines = ["input_paths: ['in/golden.v', 'in/net.v']"]
        if args.after_reset:
            lines += [
                "mode: reset",
                "reset: {rst_core_n: 0, rst_fabric_n: 0}",
                "reset_cycles: 4",
            ]
    else:
        lines = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            "mode: replace",
            "golden_x: " + ("dont_care" if open_values else "free"),
            "coarse_cells: true",
        ]
    lines += [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted}]",
        "clock: ['clk_core', 'clk_fabric']",
        "control_rule: off",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.scan or args.after_reset:
        lines.append("constants: {scan_en: 0}")
    if args.hints:
        lines.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # PROOF
    # Only exit 0 is a pass: 2 means no answer, which may hide a real fault.
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
    verdict = [line for line in open(os.path.join(work, "run.log")) if "Verdict" in line]
    print(verdict[-1].strip() if verdict else f"equiv: no verdict, see {work}/run.log")
    sys.exit(status)


if __name__ == "__main__":
    main()

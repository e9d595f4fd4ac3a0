import argparse
import json
import sys

# The checker's report of a netlist against an earlier one lists the points
# that differ. A functional change must differ only at register data pins,
# and the list must be complete.


def main():
    parser = argparse.ArgumentParser(description="List the registers whose next state differs.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    verdict = report.get("verdict")
    registers = []
    if verdict == "NOT-EQUIVALENT":
        comparison = report["comparison"]
        if comparison.get("differences_truncated", True):
            sys.exit("differences: the list of differing points is cut short")
        for difference in comparison["differences"]:
            point = difference["candidate"]
            register, _, pin = point.rpartition(":")
            if pin != "data" or point != difference["golden"]:
                sys.exit(f"differences: {point} is not the data pin of a register kept by name")
            registers.append(register)
        if len(registers) != comparison["differences_found"]:
            sys.exit("differences: the report's count and list disagree")
    elif verdict != "EQUIVALENT":
        sys.exit(f"differences: no answer from the checker ({verdict})")

    with open(args.out, "w") as out:
        out.write("".join(f"{register}\n" for register in registers))
    print(f"differences: {len(registers)} registers with a new next state")


if __name__ == "__main__":
    main()

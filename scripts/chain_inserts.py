import argparse
import re
import sys


def read_inserts(path):
    inserts = []
    section = False
    for line in open(path):
        if line.startswith("chain inserts:"):
            section = True
            continue
        if section and line.startswith("  "):
            match = re.fullmatch(r"  (\S+) after (\S+)\n?", line)
            if not match:
                sys.exit(f"FAIL chain inserts: unread line {line.rstrip()}")
            inserts.append((match.group(1), match.group(2)))
        elif section:
            break
    return inserts


def main():
    parser = argparse.ArgumentParser(description="Add the flops that a metal fix links into the scan chains.")
    parser.add_argument("--chains", required=True, help="chain list of the layout before the fix")
    parser.add_argument("--report", required=True, help="report of the metal stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inserts = read_inserts(args.report)
    if not inserts:
        sys.exit("FAIL chain inserts: the report lists none")

    chains = []
    for line in open(args.chains):
        if line.startswith("chain "):
            chains.append([line.split(), []])
        else:
            chains[-1][1].append(line.strip())

    for cell, after in inserts:
        found = 0
        for header, flops in chains:
            names = [flop.replace("\\", "") for flop in flops]
            if after in names:
                flops.insert(names.index(after) + 1, cell)
                header[3] = str(int(header[3]) + 1)
                found += 1
        if found != 1:
            sys.exit(f"FAIL chain inserts: {after} is in {found} chains")

    with open(args.out, "w") as out:
        for header, flops in chains:
            out.write(" ".join(header) + "\n")
            for flop in flops:
                out.write(f"  {flop}\n")
    for cell, after in inserts:
        print(f"{cell} follows {after}")


if __name__ == "__main__":
    main()

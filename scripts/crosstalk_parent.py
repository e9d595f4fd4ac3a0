import argparse
import re
import sys

SLACK = re.compile(r'^(FAIL|PASS) crosstalk (\w+ \w+ \w+ [^:]+): ([-+][0-9.]+) ns \(baseline')
NO_PATH = re.compile(r'^NONE crosstalk (\w+ \w+ \w+ [^:]+): no path in this mode$')
ENDPOINTS = re.compile(r'^ENDPOINTS crosstalk (\w+ \w+ \w+): (\d+) failing, TNS ([-0-9.]+) ns \(baseline')
SUMMARY = re.compile(r'^SUMMARY crosstalk-delay: ')


def read_figures(path):
    # Verdict lines only: the unrefined and baseline rounds come first and
    # carry a prefix.
    figures = {}
    summary = False
    with open(path) as report:
        for line in report:
            line = line.rstrip('\n')
            match = SLACK.match(line)
            if match:
                figures['slack ' + match.group(2)] = float(match.group(3))
                continue
            match = NO_PATH.match(line)
            if match:
                figures['slack ' + match.group(1)] = None
                continue
            match = ENDPOINTS.match(line)
            if match:
                figures['failing endpoints ' + match.group(1)] = int(match.group(2))
                figures['TNS ' + match.group(1)] = float(match.group(3))
                continue
            if SUMMARY.match(line):
                summary = True
    if not summary or not figures:
        sys.exit(f'FAIL crosstalk-delay-parent: {path} holds no verdict of the crosstalk delay check')
    return figures


def worse(key, figure, parent):
    # Fewer failing endpoints and more slack or TNS are better.
    if key.startswith('failing endpoints'):
        return figure > parent
    return figure < parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--parent', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--parent-name', required=True)
    args = parser.parse_args()

    figures = read_figures(args.report)
    parent = read_figures(args.parent)
    faults = 0
    for key in sorted(set(figures) | set(parent)):
        if key not in figures or key not in parent:
            print(f'FAIL {key}: in one report only')
            faults += 1
            continue
        if figures[key] is None or parent[key] is None:
            if figures[key] is not None or parent[key] is not None:
                print(f'FAIL {key}: a path in one layout only')
                faults += 1
            continue
        verdict = 'FAIL' if worse(key, figures[key], parent[key]) else 'PASS'
        faults += verdict == 'FAIL'
        print(f'{verdict} {key}: {figures[key]:g} against {parent[key]:g}')
    print(f'SUMMARY crosstalk-delay-parent: {faults} of {len(parent)} figures of {args.name} worse '
          f'than those of {args.parent_name}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())

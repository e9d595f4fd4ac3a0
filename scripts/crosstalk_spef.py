#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description="Timing with coupling capacitance grounded at bounding factors")
commands = parser.add_subparsers(dest="command", required=True)

bound = commands.add_parser("bound", help="baseline and bounding rounds at each corner and mode")
bound.add_argument("--design", required=True)
bound.add_argument("--netlist", required=True)
bound.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
bound.add_argument("--libs", nargs="+", action="append", metavar="CORNER FILE", required=True)
bound.add_argument("--sdc", nargs="+", action="append", metavar="MODE FILE", required=True)
bound.add_argument("--timer", required=True, help="command that runs one timing session")
bound.add_argument("--out", required=True)
bound.add_argument("--rounds", type=int, default=8)
bound.add_argument("--uniform-late", type=float, help="one late factor for every pair, early files unchanged")
bound.add_argument("--summary-name", default="crosstalk-delay")

raised = commands.add_parser("raise", help="copy of a SPEF with the largest coupling at one pin's net raised")
raised.add_argument("--spef", required=True)
raised.add_argument("--pin", required=True, help="instance/pin on the victim net")
raised.add_argument("--add-pf", type=float, required=True)
raised.add_argument("--aggressor", help="instance/pin on a net to couple to, in place of the largest coupling")
raised.add_argument("--out", required=True)
args = parser.parse_args()

# Opposite switching counts a coupling twice and switching alike drops it.
# Where the aggressor switches faster than the victim, the wider factors
# hold. An aggressor held constant in every mode is a ground.
LATE_FACTOR = 2.0
EARLY_FACTOR = 0.0
LATE_WIDE = 3.0
EARLY_WIDE = -1.0


def fail(text):
    print(f"FAIL crosstalk: {text}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# SPEF READER
# Each net keeps its text, and each capacitance its node, value and the
# net at its other end (None for a ground).
class Spef:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        self.path = path
        self.head = []
        self.nets = []
        self.names = {}
        self.scale = None
        node_net = {}
        net_names = {}
        section = None
        net = None
        with open(path) as spef:
            for line in spef:
                if net is None:
                    if line.startswith("*D_NET"):
                        net = [line.split()[1], [], [], []]
                        net_names[net[0]] = plain(self.names.get(net[0], net[0].lstrip("*")))
                        part = net[1]
                        continue
                    if line.startswith("*NAME_MAP"):
                        section = "map"
                    elif line.startswith("*C_UNIT"):
                        words = line.split()
                        self.scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                    elif section == "map" and line.startswith("*"):
                        words = line.split(maxsplit=1)
                        if len(words) == 2:
                            self.names[words[0]] = words[1].strip()
                        else:
                            section = None
                    self.head.append(line)
                    continue
                if line.startswith("*CAP"):
                    part = net[2]
                elif line.startswith("*RES"):
                    part = net[3]
                    part.append(line)
                elif line.startswith("*END"):
                    net[3].append(line)
                    self.nets.append(net)
                    net = None
                elif part is net[2]:
                    if line.strip():
                        net[2].append(line.split())
                else:
                    if part is net[1] and line.startswith(("*I ", "*P ")):
                        node_net[line.split()[1]] = net[0]
                    part.append(line)
        if net is not None:
            fail(f"{path} ends inside net {net[0]}")
        if not self.nets:
            fail(f"{path} holds no net")
        if self.scale is None:
            fail(f"{path} has no *C_UNIT line")
        self.net_names = net_names

        def owner(node):
            if node in node_net:
                return node_net[node]
            prefix = node.split(":")[0]
            return prefix if prefix in net_names else None

        # Capacitance lines become (node, value, other net or None).
        for net in self.nets:
            victim = net[0]
            caps = []
            for words in net[2]:
                if len(words) == 3:
                    caps.append((words[1], float(words[2]), None))
                elif len(words) == 4:
                    if owner(words[1]) == victim:
                        node, other = words[1], words[2]
                    elif owner(words[2]) == victim:
                        node, other = words[2], words[1]
                    else:
                        fail(f"coupling {' '.join(words)} touches no node of net {victim}")
                    caps.append((node, float(words[3]), owner(other) or "?"))
                else:
                    fail(f"unreadable capacitance {' '.join(words)} in net {victim}")
            net[2] = caps

    def write(self, path, factor):
        with open(path, "w") as output:
            output.writelines(self.head)
            for net, factors in zip(self.nets, factor):
                order = []
                node_caps = {}
                for (node, value, _), scale in zip(net[2], factors):
                    if node not in node_caps:
                        order.append(node)
                        node_caps[node] = 0.0
                    node_caps[node] += scale * value
                output.write(f"*D_NET {net[0]} {sum(node_caps.values()):.7g}\n")
                output.writelines(net[1])
                output.write("*CAP\n")
                for index, node in enumerate(order, 1):
                    output.write(f"{index} {node} {node_caps[node]:.7g}\n")
                output.writelines(net[3])


# FAULT COPY
if args.command == "raise":
    spef = Spef(args.spef)
    instances = {plain(name): key for key, name in spef.names.items()}

    def pin_net(text):
        instance, pin = text.rsplit("/", 1)
        node = f"{instances.get(instance)}:{pin}"
        net = next((net for net in spef.nets if any(line.split()[1:2] == [node] for line in net[1])), None)
        if instance not in instances or net is None:
            fail(f"no net at pin {text} in {args.spef}")
        return node, net

    node, victim = pin_net(args.pin)
    if args.aggressor:
        aggressor_node, aggressor = pin_net(args.aggressor)
        if aggressor is victim:
            fail(f"pins {args.pin} and {args.aggressor} share one net")
        largest, value, other = None, 0.0, aggressor[0]
    else:
        couplings = [i for i, cap in enumerate(victim[2]) if cap[2] is not None]
        if not couplings:
            fail(f"net {spef.net_names[victim[0]]} at {args.pin} has no coupling")
        largest = max(couplings, key=lambda i: victim[2][i][1])
        node, value, other = victim[2][largest]

    # Only the one line changes or is added, so every other coupling stays
    # a coupling.
    header = f"*D_NET {victim[0]} "
    added = args.add_pf / spef.scale
    with open(args.spef) as spef_text, open(args.out, "w") as output:
        inside = False
        position = -1
        for line in spef_text:
            if line.startswith(header):
                inside = True
                line = f"{header}{float(line.split()[2]) + added:.7g}\n"
            elif inside and line.startswith("*CAP"):
                position = 0
                output.write(line)
                continue
            elif inside and line.startswith(("*RES", "*END")):
                if largest is None:
                    if position < 0:
                        fail(f"net {spef.net_names[victim[0]]} has no capacitance section")
                    output.write(f"{position + 1} {node} {aggressor_node} {added:.7g}\n")
                inside = False
                position = -1
            elif inside and position >= 0 and line.strip():
                if position == largest:
                    words = line.split()
                    words[-1] = f"{float(words[-1]) + added:.7g}"
                    line = " ".join(words) + "\n"
                position += 1
            output.write(line)
    print(f"raised the coupling of {spef.net_names[victim[0]]} to {spef.net_names.get(other, other)} "
          f"from {value * spef.scale:.4f} pF to {value * spef.scale + args.add_pf:.4f} pF")
    sys.exit(0)

# SESSIONS
spefs = {corner: path for corner, path in args.spef}
libs = {entry[0]: entry[1:] for entry in args.libs}
sdcs = {entry[0]: entry[1:] for entry in args.sdc}
corners = list(spefs)
modes = list(sdcs)
for path in [args.netlist] + [f for files in list(libs.values()) + list(sdcs.values()) for f in files]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(args.out, exist_ok=True)


def session(name, mode, corner, late, early, baseline, windows=False):
    """Start one timer run, which writes name.txt, name.log, slews_name.txt and windows_name.txt."""
    base = os.path.join(args.out, name)
    environment = dict(os.environ, DESIGN_NAME=args.design, CROSSTALK_MODE=mode, CROSSTALK_CORNER=corner,
                       CROSSTALK_SPEF=spefs[corner], CROSSTALK_LATE_SPEF=late, CROSSTALK_EARLY_SPEF=early,
                       CROSSTALK_OUT=base,
                       CROSSTALK_SLEWS=os.path.join(args.out, f"slews_{name}.txt"),
                       CROSSTALK_WINDOWS=os.path.join(args.out, f"windows_{name}.txt") if windows else "",
                       CROSSTALK_BASELINE=baseline, CROSSTALK_LIBS=" ".join(libs[corner]),
                       CROSSTALK_SDC=" ".join(sdcs[mode]), CROSSTALK_NETLIST=args.netlist)
    log = open(base + ".log", "w")
    return name, subprocess.Popen(shlex.split(args.timer), env=environment, stdout=log,
                                  stderr=subprocess.STDOUT), log


def finish(running):
    """Wait for the runs, keep their verdict lines and stop on a run that broke."""
    lines = []
    for name, process, log in running:
        process.wait()
        log.close()
        with open(os.path.join(args.out, name + ".log")) as text:
            own = [line.rstrip("\n") for line in text]
        verdict = [line for line in own if line.startswith("VERDICT ")]
        lines += [line for line in own if line.startswith(("BASELINE ", "PASS ", "FAIL ", "NONE ", "ENDPOINTS "))]
        if not verdict:
            for line in own:
                if line.startswith("FAIL "):
                    print(line)
            fail(f"timing run {name} stopped before its verdict, see {name}.log")
    return lines


# NET SLEWS
# Per net: the fastest slew at a driver pin (early), the slowest at any pin
# (late), and whether every pin is constant. Both modes' runs are merged.
def read_slews(files):
    fastest, slowest, quiet = {}, {}, {}
    for slew_file in files:
        lines = 0
        with open(slew_file) as slews:
            for line in slews:
                words = line.rstrip("\n").split("\t")
                if len(words) != 4:
                    fail(f"{slew_file}: unreadable line {line.strip()!r}")
                name, driver, slowest_pin, constant = words
                if driver != "-":
                    fastest[name] = min(float(driver), fastest.get(name, float("inf")))
                if slowest_pin != "-":
                    slowest[name] = max(float(slowest_pin), slowest.get(name, 0.0))
                quiet[name] = quiet.get(name, True) and constant == "1"
                lines += 1
        if lines == 0:
            fail(f"{slew_file} holds no net")
    return fastest, slowest, quiet


# SWITCHING WINDOWS
# Per net: its rise and fall windows in one mode and corner, an empty list
# for a net that is constant there, and None for a net that can switch at
# any time.
def read_windows(path):
    period = None
    spans = {}
    tally = {}
    with open(path) as windows:
        for line in windows:
            words = line.rstrip("\n").split("\t")
            if len(words) == 2 and words[0] == "period" and period is None:
                period = float(words[1])
                continue
            if len(words) != 6 or period is None:
                fail(f"{path}: unreadable line {line.strip()!r}")
            name, status = words[:2]
            tally[status] = tally.get(status, 0) + 1
            if status == "window":
                rise_low, rise_high, fall_low, fall_high = map(float, words[2:])
                spans[name] = [(rise_low, rise_high), (fall_low, fall_high)]
            elif status == "constant":
                spans[name] = []
            elif status in ("reset", "other clock", "untimed", "long"):
                spans[name] = None
            else:
                fail(f"{path}: unknown window status {status!r} of {name}")
    if period is None or period <= 0 or not spans:
        fail(f"{path} holds no clk_core period or no net")
    return period, spans, tally


def overlap(first, second, period):
    """Whether two windows shorter than the period meet at some cycle."""
    start = (second[0] - first[0]) % period
    return start <= first[1] - first[0] or start + second[1] - second[0] >= period


def apart(victim, aggressor, period):
    if victim is None or aggressor is None:
        return False
    return not any(overlap(own, other, period) for own in victim for other in aggressor)


# PAIR FACTORS
# Kinds per coupling end: 0 at 1 (constant aggressor), 1 at 2 and 0, 2 at
# 3 and -1 for a faster aggressor, 3 at 3 and -1 for an untimed net, 4 at 1
# for an aggressor whose windows miss the victim's. A wide end stays wide
# in later rounds without windows.
FACTORS = {0: (1.0, 1.0), 1: (LATE_FACTOR, EARLY_FACTOR), 2: (LATE_WIDE, EARLY_WIDE), 3: (LATE_WIDE, EARLY_WIDE),
           4: (1.0, 1.0)}
RANK = {0: 0, 4: 0, 1: 1, 2: 2, 3: 2}


def slew_kind(victim, aggressor, slews):
    fastest, slowest, quiet = slews
    if aggressor is not None and quiet.get(aggressor, False):
        return 0
    if aggressor is None or aggressor not in fastest or victim not in slowest:
        return 3
    if fastest[aggressor] < slowest[victim]:
        return 2
    return 1


def choose(spef, slews, before):
    kinds = []
    widened = 0
    for position, net in enumerate(spef.nets):
        victim = spef.net_names[net[0]]
        previous = before[position] if before else None
        own = []
        for index, (_, _, other) in enumerate(net[2]):
            if other is None:
                own.append(None)
                continue
            kind = slew_kind(victim, spef.net_names.get(other), slews)
            if previous is not None:
                if previous[index] >= 2 and kind < 2:
                    kind = previous[index]
                elif previous[index] == 1 and kind >= 2:
                    widened += 1
            own.append(kind)
        kinds.append(own)
    return kinds, widened


def choose_windowed(spef, bound, windows, before):
    """Kinds of one mode and corner, with the coupling ends that rise or change against before."""
    period, spans, _ = windows
    kinds = []
    rose = changed = 0
    for net, full, previous in zip(spef.nets, bound, before):
        victim = spef.net_names[net[0]]
        own = []
        for (_, _, other), kind, was in zip(net[2], full, previous):
            if other is None:
                own.append(None)
                continue
            if kind != 0 and apart(spans.get(victim), spans.get(spef.net_names.get(other)), period):
                kind = 4
            if RANK[kind] > RANK[was]:
                rose += 1
            if RANK[kind] != RANK[was]:
                changed += 1
            own.append(kind)
        kinds.append(own)
    return kinds, rose, changed


def counts(spef, kinds):
    tally = [0, 0, 0, 0, 0]
    for own in kinds:
        for kind in own:
            if kind is not None:
                tally[kind] += 1
    return tally


def write_bound(spef, kinds, name, uniform=None):
    late = os.path.join(args.out, f"late_{name}.spef")
    early = os.path.join(args.out, f"early_{name}.spef")
    if uniform is not None:
        spef.write(late, [[1.0 if kind is None else uniform for kind in own] for own in kinds])
        return late, spef.path
    spef.write(late, [[1.0 if kind is None else FACTORS[kind][0] for kind in own] for own in kinds])
    spef.write(early, [[1.0 if kind is None else FACTORS[kind][1] for kind in own] for own in kinds])
    return late, early


report = []
label = {corner: f"{corner}: " for corner in corners}
parsed = {corner: Spef(spefs[corner]) for corner in corners}
for corner in corners:
    spef = parsed[corner]
    coupling = sum(c[1] for net in spef.nets for c in net[2] if c[2] is not None)
    wire = sum(c[1] for net in spef.nets for c in net[2])
    report.append(f"{label[corner]}coupling {coupling * spef.scale:.2f} pF of {wire * spef.scale:.2f} pF wire "
                  f"capacitance summed over the nets ({100 * coupling / wire:.1f}%)")

# BASELINE
# The SPEF as it is, read for early and late arrivals alike.
running = [session(f"baseline_{mode}_{corner}", mode, corner, spefs[corner], spefs[corner], "")
           for corner in corners for mode in modes]
baseline_lines = finish(running)
slews = {corner: [os.path.join(args.out, f"slews_baseline_{mode}_{corner}.txt") for mode in modes]
         for corner in corners}

# BOUNDING ROUNDS
# Round k takes each victim's slowest slew from the late and each
# aggressor's fastest driver slew from the early arrivals of round k-1,
# and ends when no coupling end widens.
kinds = {corner: None for corner in corners}
final_lines = None
rounds = 0
while True:
    widened = {}
    for corner in corners:
        spef = parsed[corner]
        if args.uniform_late is not None:
            kinds[corner] = [[None if c[2] is None else 1 for c in net[2]] for net in spef.nets]
        else:
            kinds[corner], widened[corner] = choose(spef, read_slews(slews[corner]), kinds[corner])
    if rounds > 0 and (args.uniform_late is not None or sum(widened.values()) == 0):
        break
    for corner in widened:
        quiet, narrow, faster, untimed, _ = counts(parsed[corner], kinds[corner])
        ends = quiet + narrow + faster + untimed
        step = f"{widened[corner]} widened" if rounds else "from the baseline"
        report.append(f"{label[corner]}round {rounds + 1}: coupling ends {ends}: {narrow} at {LATE_FACTOR:g} and "
                      f"{EARLY_FACTOR:g}, {faster + untimed} at {LATE_WIDE:g} and {EARLY_WIDE:g} "
                      f"({100 * (faster + untimed) / ends:.1f}%, {untimed} with an untimed net), "
                      f"{quiet} to a constant net at 1 ({step})")
    if rounds == args.rounds:
        for line in report:
            print(line)
        fail(f"the pair factors still widen after {args.rounds} rounds ({sum(widened.values())} coupling ends)")
    rounds += 1
    running = []
    for corner in corners:
        late, early = write_bound(parsed[corner], kinds[corner], corner, args.uniform_late)
        for mode in modes:
            running.append(session(f"bound_{mode}_{corner}", mode, corner, late, early,
                                   os.path.join(args.out, f"baseline_{mode}_{corner}.txt"),
                                   args.uniform_late is None))
    final_lines = finish(running)
    slews = {corner: [os.path.join(args.out, f"slews_bound_{mode}_{corner}.txt") for mode in modes]
             for corner in corners}

if args.uniform_late is None:
    report.append(f"no coupling end widens after round {rounds}, which gives the verdict without windows")
else:
    report.append(f"every coupling at {args.uniform_late:g} in the late files, early files as extracted, "
                  f"no window round")

# WINDOW ROUND
# A pair whose windows under the converged bound cannot meet in a mode and
# corner gets 1 in that mode's late and early files, and every other pair
# keeps the bound's factors. The round is a bound too: factors at or above
# those of the real switching give later late arrivals, earlier early ones
# and so wider windows than the real ones. Factors that fall should then
# narrow the windows, so every refined pair must still be apart in the
# refined round's own windows, and one that meets there fails the check.
# The slew rule is not applied again, because the timer's slews do not
# always fall with the factors and pairs at a tie would rise. Rounds on
# their own windows were not kept either, because each leans on the
# timer's monotonicity once more and they gained only 0.02 ns.
unrefined_lines = final_lines if args.uniform_late is None else []
refined_kinds = {}
if args.uniform_late is None:
    running = []
    for corner in corners:
        for mode in modes:
            windows = read_windows(os.path.join(args.out, f"windows_bound_{mode}_{corner}.txt"))
            refined_kinds[mode, corner], _, _ = choose_windowed(parsed[corner], kinds[corner], windows,
                                                                  kinds[corner])
            quiet, narrow, faster, untimed, refined = counts(parsed[corner], refined_kinds[mode, corner])
            _, _, tally = windows
            report.append(f"{label[corner]}{mode} windows: {tally.get('window', 0)} nets with windows, "
                          f"{tally.get('constant', 0)} constant, at any time {tally.get('other clock', 0)} "
                          f"reached by clk_fabric, {tally.get('reset', 0)} in reset trees, "
                          f"{tally.get('long', 0)} as long as the period, {tally.get('untimed', 0)} untimed")
            report.append(f"{label[corner]}{mode} window round: {refined} coupling ends refined to 1, {narrow} at "
                          f"{LATE_FACTOR:g} and {EARLY_FACTOR:g}, {faster + untimed} at {LATE_WIDE:g} and "
                          f"{EARLY_WIDE:g}, {quiet} to a constant net at 1")
            late, early = write_bound(parsed[corner], refined_kinds[mode, corner], f"{mode}_{corner}")
            running.append(session(f"window_{mode}_{corner}", mode, corner, late, early,
                                   os.path.join(args.out, f"baseline_{mode}_{corner}.txt"), True))
    final_lines = finish(running)

    # DESCENT
    rose = {}
    for corner in corners:
        for mode in modes:
            windows = read_windows(os.path.join(args.out, f"windows_window_{mode}_{corner}.txt"))
            _, rose[mode, corner], changed = choose_windowed(parsed[corner], kinds[corner], windows,
                                                             refined_kinds[mode, corner])
            report.append(f"{label[corner]}{mode} windows of the refined round: {rose[mode, corner]} refined "
                          f"coupling ends meet again, {changed - rose[mode, corner]} more apart and left at the "
                          f"bound's factors")
    if sum(rose.values()):
        for line in report:
            print(line)
        fail(f"{sum(rose.values())} refined coupling ends meet in the windows of the refined round, "
             f"so the windows do not descend")
    report.append("the window round gives the verdict")

# REPORT
judged = [line for line in final_lines if line.startswith(("PASS ", "FAIL "))]
failed = sum(line.startswith("FAIL ") for line in judged)
first = sum(line.startswith("FAIL ") for line in unrefined_lines)
if unrefined_lines:
    report.append(f"without windows {first} of {len(judged)} items failed")
unrefined = [f"UNREFINED {line}" for line in unrefined_lines]
summary = f"SUMMARY {args.summary_name}: {failed} of {len(judged)} items failed"
with open(os.path.join(args.out, "report.txt"), "w") as text:
    text.write("\n".join(report + baseline_lines + unrefined + final_lines + [summary]) + "\n")
for line in report + unrefined + final_lines + [summary]:
    print(line)
sys.exit(1 if failed else 0)

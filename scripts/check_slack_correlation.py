#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from collections import Counter

# the specification's limits
WINDOW_PS = 30.0
WITHIN_SHARE = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("cts", help="endpoint slacks of the clock-tree database, from scripts/dump_slack.tcl")
parser.add_argument("route", help="endpoint slacks of the routed database with its extracted parasitics")
parser.add_argument("--platform", required=True, help="the flow's platform.tcl, for the clock-tree stage's margins")
parser.add_argument("--list", help="file for every endpoint that fails after route")
args = parser.parse_args()

results = []


def report(item, figure, passed):
    results.append(bool(passed))
    print(f"{item:<50} {figure:<40} {'PASS' if passed else 'FAIL'}")


margins = {}
try:
    for line in open(args.platform):
        match = re.match(r"set (setup|hold)_margin\(cts\) (\S+)", line)
        if match:
            margins[match.group(1)] = float(match.group(2))
except OSError as error:
    report("platform read", str(error), False)
    sys.exit(1)
report("clock-tree stage margins", ", ".join(f"{kind} {value:g} ps" for kind, value in margins.items()) or "not found",
       len(margins) == 2)


def read(path, stage):
    slacks = {"setup": {}, "hold": {}}
    bad = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report(f"{stage} slacks read", str(error), False)
        return slacks
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            for kind, word in zip(("setup", "hold"), words[1:]):
                if word != "-":
                    slacks[kind][words[0]] = float(word)
        except ValueError:
            bad += 1
            continue
        bad += len(words) != 3
    report(f"{stage} slacks read", f"{len(slacks['setup'])} setup, {len(slacks['hold'])} hold, {bad} bad lines",
           slacks["setup"] and not bad)
    return slacks


before = read(args.cts, "clock-tree")
after = read(args.route, "routed")
if not before["setup"] or not after["setup"] or len(margins) != 2:
    sys.exit(1)

failures = []
for kind in ("setup", "hold"):
    early, late = before[kind], after[kind]
    endpoints = sorted(set(early) | set(late))
    shared = [pin for pin in endpoints if pin in early and pin in late]
    within = [pin for pin in shared if abs(late[pin] - early[pin]) <= WINDOW_PS]
    share = len(within) / len(endpoints) if endpoints else 0.0
    shifts = [late[pin] - early[pin] for pin in shared]
    only = len(endpoints) - len(shared)
    if not shared:
        report(f"{kind} endpoints timed at both stages", "none", False)
        continue
    print(f"{kind}: {len(endpoints)} endpoints, {only} timed at one stage only; route minus clock tree "
          f"mean {statistics.fmean(shifts):+.1f} ps, deviation {statistics.pstdev(shifts):.1f} ps, "
          f"worst {min(shifts):+.1f} ps, best {max(shifts):+.1f} ps")
    print(f"  worst {kind} after route {min(late.values()):.1f} ps, at the clock tree {min(early.values()):.1f} ps")
    outside = Counter(re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1]) if "/" in pin else "port"
                      for pin in endpoints if pin not in within)
    if outside:
        print("  outside the window by pin: " + ", ".join(f"{name} {count}" for name, count in outside.most_common(6)))
    report(f"{kind} endpoints within {WINDOW_PS:g} ps of clock-tree slack",
           f"{100 * share:.2f}% ({len(within)} of {len(endpoints)})", share >= WITHIN_SHARE)

    # A failure after route that had the stage's margin at the clock tree
    # escaped the margin. Endpoints timed after route only count as escapes.
    escaped = [pin for pin in late if late[pin] < 0 and early.get(pin, margins[kind]) >= margins[kind]]
    for pin in sorted(escaped, key=lambda pin: late[pin]):
        failures.append(f"{kind} {pin} {early.get(pin, float('nan')):.2f} {late[pin]:.2f}")
    for pin in sorted(escaped, key=lambda pin: late[pin])[:10]:
        print(f"  {pin}: {early.get(pin, float('nan')):.1f} ps at the clock tree, {late[pin]:.1f} ps after route")
    failing = sum(slack < 0 for slack in late.values())
    report(f"{kind} failures after route that had {margins[kind]:g} ps at the tree",
           f"{len(escaped)} of {failing} failing endpoints", not escaped)

if args.list:
    with open(args.list, "w") as listing:
        listing.write("check endpoint slack_cts_ps slack_route_ps\n")
        listing.write("".join(line + "\n" for line in failures))

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)

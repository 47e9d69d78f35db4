#!/usr/bin/env python3
"""Summary of the hold slack reports of scripts/hold_slack.tcl.

With one report: endpoints of scan inputs (SI) and data inputs (D) in bands
of hold slack. With two (an estimate, then a later view of the same
database's endpoints): percentiles of the later slack minus the estimate.
Every endpoint line must parse; a report with none fails.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
BANDS = [(-1e9, 0.0, "< 0"), (0.0, 5.0, "0 to 5"), (5.0, 10.0, "5 to 10"),
         (10.0, 15.0, "10 to 15"), (15.0, 1e9, ">= 15")]


def load(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip()
            if not line.endswith("(MET)") and not line.endswith("(VIOLATED)"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"hold_slack_summary: {path}:{number}: unparsed line: {line}")
            slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f"hold_slack_summary: {path}: no endpoint")
    return slacks


def kind(pin):
    for name in ("SI", "D"):
        if pin.endswith("/" + name):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("later", nargs="?")
    args = parser.parse_args()
    first = load(args.report)
    if args.later is None:
        for name in ("SI", "D"):
            values = [s for p, s in first.items() if kind(p) == name]
            counts = [sum(1 for s in values if low <= s < high) for low, high, _ in BANDS]
            bands = ", ".join(f"{label} ps: {count}" for (_, _, label), count in zip(BANDS, counts))
            print(f"{name} endpoints {len(values)}; {bands}")
        return
    later = load(args.later)
    for name in ("SI", "D"):
        # Endpoints far from a miss say nothing about the margin; 60 ps keeps
        # every endpoint that a repair could touch.
        diffs = sorted(later[p] - s for p, s in first.items()
                       if kind(p) == name and p in later and s < 60.0)
        if not diffs:
            sys.exit(f"hold_slack_summary: no {name} endpoint in both reports")
        pick = lambda q: diffs[int(q * (len(diffs) - 1))]
        print(f"{name} endpoints {len(diffs)}; later minus first: 0.1% {pick(0.001):+.1f} ps, "
              f"1% {pick(0.01):+.1f} ps, 5% {pick(0.05):+.1f} ps, median {pick(0.5):+.1f} ps; "
              f"worse by more than 5 ps: {sum(1 for d in diffs if d < -5)}, 10 ps: "
              f"{sum(1 for d in diffs if d < -10)}, 15 ps: {sum(1 for d in diffs if d < -15)}")


if __name__ == "__main__":
    main()

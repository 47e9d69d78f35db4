#!/usr/bin/env python3
"""Usage: scripts/clock_estimates.py PREFIX ESTIMATE [ESTIMATE ...]

Compares the clock arrivals and hold endpoints that scripts/clock_estimates.tcl
wrote for each estimate.
"""
import collections
import statistics
import sys


def rows(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"clock_estimates: {path}:{number}: unparsed line")
            yield fields


def read_arrivals(path):
    arrivals = {}
    for instance, _, arrival in rows(path):
        arrivals[instance] = float(arrival)
    if not arrivals:
        raise SystemExit(f"clock_estimates: {path}: no arrivals")
    return arrivals


def read_hold(path):
    counts = collections.Counter()
    worst = {}
    for start, end, slack in rows(path):
        slack = float(slack)
        if slack >= 0:
            continue
        if start.startswith("u_lane"):
            start_kind = "lane output"
        elif "/" not in start:
            start_kind = "port"
        else:
            start_kind = "register"
        if end.startswith("u_lane"):
            end_kind = "lane input"
        elif end.endswith("/SI"):
            end_kind = "scan input"
        elif "/" not in end:
            end_kind = "port"
        else:
            end_kind = "register"
        key = (start_kind, end_kind)
        counts[key] += 1
        worst[key] = min(worst.get(key, 0.0), slack)
    return counts, worst


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    prefix, estimates = sys.argv[1], sys.argv[2:]
    arrivals = {name: read_arrivals(f"{prefix}_{name}.txt") for name in estimates}
    blocks = sorted(name for name in arrivals[estimates[0]] if name.startswith("u_lane"))
    registers = [name for name in arrivals[estimates[0]]
                 if not name.startswith("u_lane") and all(name in arrivals[e] for e in estimates)]
    print("clock arrivals at FF (ps): " + ", ".join(estimates))
    for block in blocks:
        print(f"  {block:10s} " + "  ".join(f"{arrivals[e][block]:7.1f}" for e in estimates))
    print(f"  {len(registers)} registers:")
    for estimate in estimates:
        values = [arrivals[estimate][name] for name in registers]
        print(f"    {estimate:10s} {min(values):6.1f} to {max(values):6.1f}, mean {statistics.mean(values):6.1f}")
    for estimate in estimates[1:]:
        differences = [arrivals[estimate][name] - arrivals[estimates[0]][name] for name in registers]
        print(f"    {estimate} less {estimates[0]}: mean {statistics.mean(differences):+.1f}, "
              f"{min(differences):+.1f} to {max(differences):+.1f}")
    for estimate in estimates:
        counts, worst = read_hold(f"{prefix}_{estimate}_hold.txt")
        total = sum(counts.values())
        print(f"  hold endpoints below 0 ps, {estimate}: {total}")
        for key in sorted(counts):
            print(f"    {key[0]} to {key[1]}: {counts[key]}, worst {worst[key]:.1f} ps")


if __name__ == "__main__":
    main()

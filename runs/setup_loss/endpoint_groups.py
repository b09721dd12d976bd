#!/usr/bin/env python3
"""Endpoint slack by unit in two layouts, on the endpoints both list."""
import re
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            slacks[fields[0]] = float(fields[2])
    return slacks


def unit(pin):
    match = re.match(r"(g_lane\[\d\])\.u_lane\.(u_\w+)", pin)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    return pin.split(".")[0]


first, second = read(sys.argv[1]), read(sys.argv[2])
print(f"endpoint_groups: {len(first)} and {len(second)} endpoints under 200 ps")
groups = {}
for pin in set(first) | set(second):
    groups.setdefault(unit(pin), []).append(pin)
print(f"{'unit':<34} {'count':>5}  {'worst':>13}  {'median of both':>15}  {'median change':>13}")
for name, pins in sorted(groups.items(), key=lambda item: min(first.get(p, 200) for p in item[1])):
    both = [p for p in pins if p in first and p in second]
    if len(both) < 20:
        continue
    worst = (min(first[p] for p in both), min(second[p] for p in both))
    median = (statistics.median(first[p] for p in both), statistics.median(second[p] for p in both))
    change = statistics.median(second[p] - first[p] for p in both)
    print(f"{name:<34} {len(both):>5}  {worst[0]:6.1f} {worst[1]:6.1f}  {median[0]:7.1f} {median[1]:7.1f}  {change:+13.1f}")

#!/usr/bin/env python3
"""Placement differences between two DEF files."""
import re
import sys


def components(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line.strip() + " "
            if not pending.rstrip().endswith(";"):
                continue
            match = pattern.match(pending)
            if match:
                name, master, _, x, y, orient = match.groups()
                places[name] = (master, int(x), int(y), orient)
            pending = ""
    return places


def main():
    first = components(sys.argv[1])
    second = components(sys.argv[2])
    common = set(first) & set(second)
    moved = [name for name in common if first[name][1:3] != second[name][1:3]]
    resized = [name for name in common if first[name][0] != second[name][0]]
    print(f"def_places: {len(first)} and {len(second)} components, {len(common)} in both")
    print(f"def_places: {len(set(first) - set(second))} only in the first, {len(set(second) - set(first))} only in the second")
    print(f"def_places: {len(moved)} moved, {len(resized)} with another master")
    if moved:
        distances = sorted(abs(first[n][1] - second[n][1]) + abs(first[n][2] - second[n][2]) for n in moved)
        scale = 1000.0
        print("def_places: moved distance (um) median %.2f, 90th %.2f, max %.2f" % (
            distances[len(distances) // 2] / scale, distances[int(len(distances) * 0.9)] / scale, distances[-1] / scale))


if __name__ == "__main__":
    main()

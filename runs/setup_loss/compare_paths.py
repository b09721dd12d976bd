#!/usr/bin/env python3
"""Cell by cell comparison of one register pair timed in two layouts."""
import argparse
import csv
import sys

from path_table import plain, read_paths, split, summary


def stages(report, places_file):
    places = {}
    with open(places_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            places[plain(row["pin"])] = row
    path = read_paths(report)[0]
    _, data, _ = split(path)
    rows = []
    for point in data:
        if point["fanout"] is None:
            continue
        pin = plain(point["pin"])
        instance = pin.rsplit("/", 1)[0]
        row = places.get(pin, {})
        rows.append({"instance": instance, "master": point["master"], "delay": point["delay"],
                     "x": row.get("x_um", "?"), "y": row.get("y_um", "?")})
    return path, rows


def flavour(master):
    return master.rsplit("_", 1)[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--labels", nargs=2, required=True)
    parser.add_argument("--reports", nargs=2, required=True)
    parser.add_argument("--places", nargs=2, required=True)
    args = parser.parse_args()

    paths = []
    tables = []
    for report, places in zip(args.reports, args.places):
        path, rows = stages(report, places)
        paths.append(path)
        tables.append(rows)
    first, second = args.labels
    print(f"compare: {paths[0]['start']} -> {paths[0]['end']}")
    for label, path, rows in zip(args.labels, paths, tables):
        figures = summary(path)
        slvt = sum(1 for row in rows if flavour(row["master"]) == "SL")
        print(f"  {label:<9} slack {figures['slack']:6.1f}  data {figures['data']:6.1f} (cells {figures['cell']:6.1f}, "
              f"wires {figures['wire']:4.1f})  launch {figures['launch']:5.1f}  capture {figures['capture']:5.1f}  "
              f"crpr {figures['crpr']:4.1f}  setup {figures['setup']:4.1f}  {len(rows)} cells, {slvt} SLVT")

    by_name = [{row["instance"]: row for row in rows} for rows in tables]
    common = [row["instance"] for row in tables[0] if row["instance"] in by_name[1]]
    changed = [name for name in common if by_name[0][name]["master"] != by_name[1][name]["master"]]
    only_first = [row["instance"] for row in tables[0] if row["instance"] not in by_name[1]]
    only_second = [row["instance"] for row in tables[1] if row["instance"] not in by_name[0]]
    moved = 0.0
    for name in common:
        a, b = by_name[0][name], by_name[1][name]
        if "?" not in (a["x"], a["y"], b["x"], b["y"]):
            moved = max(moved, abs(float(a["x"]) - float(b["x"])) + abs(float(a["y"]) - float(b["y"])))
    print(f"  {len(common)} cells on both paths, {len(changed)} with another master, largest move {moved:.1f} um")
    print(f"  only on {first}: {' '.join(only_first) or 'none'}")
    print(f"  only on {second}: {' '.join(only_second) or 'none'}")
    gain = 0.0
    for name in changed:
        a, b = by_name[0][name], by_name[1][name]
        gain += b["delay"] - a["delay"]
        print(f"    {name:<62} {a['master']:<22} {a['delay']:5.1f}   {b['master']:<22} {b['delay']:5.1f}")
    print(f"  delay of the changed cells: {gain:+.1f} ps from {first} to {second}")


if __name__ == "__main__":
    sys.exit(main())

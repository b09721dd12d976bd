#!/usr/bin/env python3
"""Stage tables of timing reports, with places, wire lengths and wire capacitance."""
import argparse
import csv
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \(rise edge\)")


def plain(name):
    return name.replace("\\", "")


def read_paths(path):
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "points": [], "edges": 0, "lines": {}}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            edge = EDGE.match(line)
            if edge:
                current["edges"] += 1
                if current["edges"] == 2:
                    current["period"] = float(edge.group(2))
                continue
            match = POINT.match(line)
            if match:
                fanout, cap, slew, delay, time, sense, pin, master = match.groups()
                current["points"].append({
                    "side": "launch" if current["edges"] == 1 else "capture",
                    "fanout": fanout, "cap": float(cap) if cap else None, "slew": float(slew),
                    "delay": float(delay), "time": float(time), "sense": sense, "pin": pin, "master": master})
                continue
            extra = LINE.match(line)
            if extra:
                current["lines"][extra.group(3)] = float(extra.group(1))
                continue
            if "slack (" in line:
                current["slack"] = float(line.split()[0])
            if "data arrival time" in line and "arrival" not in current:
                current["arrival"] = float(line.split()[0])
    return paths


def split(path):
    start_clock = plain(path["start"]) + "/CLK"
    end_clock = plain(path["end"]) + "/CLK"
    launch = [p for p in path["points"] if p["side"] == "launch"]
    capture = [p for p in path["points"] if p["side"] == "capture"]
    at = next(i for i, p in enumerate(launch) if plain(p["pin"]) == start_clock)
    clock = launch[:at + 1]
    data = launch[at + 1:]
    capture_at = next(i for i, p in enumerate(capture) if plain(p["pin"]) == end_clock)
    return clock, data, capture[:capture_at + 1]


def summary(path):
    clock, data, capture = split(path)
    launch = clock[-1]["time"]
    strobe = capture[-1]["time"] - path["period"]
    cell = sum(p["delay"] for p in data if p["fanout"] is not None)
    wire = sum(p["delay"] for p in data if p["fanout"] is None)
    cells = sum(1 for p in data if p["fanout"] is not None)
    return {
        "slack": path["slack"], "arrival": path["arrival"], "launch": launch, "capture": strobe,
        "crpr": path["lines"].get("clock reconvergence pessimism", 0.0),
        "setup": -path["lines"].get("library setup time", 0.0),
        "uncertainty": -path["lines"].get("clock uncertainty", 0.0),
        "data": data[-1]["time"] - launch, "cell": cell, "wire": wire, "cells": cells,
        "launch_depth": sum(1 for p in clock if p["fanout"] is not None),
        "capture_depth": sum(1 for p in capture if p["fanout"] is not None)}


def def_wires(path, wanted):
    """Routed length (um) of each wanted net in a DEF file."""
    lengths = {}
    units = 1000.0
    inside = False
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                body = [stripped] if name in wanted else None
            elif body is not None:
                body.append(stripped)
            if body is not None and stripped.endswith(";"):
                lengths[name] = route_length(" ".join(body)) / units
                body = None
    return lengths


def route_length(text):
    total = 0
    for statement in re.split(r"\+ ROUTED|\+ NOSHIELD|\+ FIXED|\bNEW\b", text)[1:]:
        previous = None
        for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if previous is None:
                previous = (int(point[0]), int(point[1]))
                continue
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def spef_caps(path, wanted):
    """Wire capacitance (fF) of each wanted net in a SPEF file."""
    names = {}
    caps = {}
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                name = plain(name)
                if name in wanted:
                    names[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                target = names.get(key, plain(key))
                if target in wanted:
                    caps[target] = float(total) * scale
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True, nargs="+")
    parser.add_argument("--places", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    places = {}
    with open(args.places) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            places[plain(row["pin"])] = row
    reports = []
    for report in args.report:
        paths = read_paths(report)
        kind = report.rsplit(".", 2)[-2]
        reports.append((kind, paths))
    nets = {plain(row["net"]) for row in places.values() if row["net"]}
    print(f"path_table: {args.label}: {sum(len(p) for _, p in reports)} paths, {len(nets)} nets", flush=True)
    lengths = def_wires(args.def_file, nets)
    caps = spef_caps(args.spef, nets)
    print(f"path_table: {args.label}: {len(lengths)} routed lengths, {len(caps)} wire capacitances", flush=True)

    rows = []
    with open(args.out, "w") as out:
        for kind, paths in reports:
            for rank, path in enumerate(paths, 1):
                figures = summary(path)
                out.write(f"{args.label} {kind} {rank}: {path['start']} -> {path['end']}\n")
                out.write("  slack {slack:.1f}  arrival {arrival:.1f}  launch clock {launch:.1f} ({launch_depth} cells)  "
                          "capture clock {capture:.1f} ({capture_depth} cells)  crpr {crpr:.1f}  setup {setup:.1f}  "
                          "data {data:.1f} = cells {cell:.1f} ({cells}) + wires {wire:.1f}\n".format(**figures))
                _, data, _ = split(path)
                total_length = 0.0
                total_cap = 0.0
                for point in data:
                    if point["fanout"] is None:
                        continue
                    pin = plain(point["pin"])
                    row = places.get(pin, {})
                    net = plain(row.get("net", ""))
                    length = lengths.get(net)
                    cap = caps.get(net)
                    total_length += length or 0.0
                    total_cap += cap or 0.0
                    wire_delay = next((q["delay"] for q in data[data.index(point) + 1:] if q["fanout"] is None), 0.0)
                    out.write("    {:<70} {:<22} ({:>7}, {:>7})  wire {:>6} um  {:>5} fF wire, {:>5} fF total  "
                              "cell {:5.1f}  wire {:4.1f}\n".format(
                                  pin, point["master"], row.get("x_um", "?"), row.get("y_um", "?"),
                                  f"{length:.1f}" if length is not None else "?",
                                  f"{cap:.2f}" if cap is not None else "?", f"{point['cap']:.2f}",
                                  point["delay"], wire_delay))
                out.write(f"  data path wire {total_length:.1f} um, {total_cap:.2f} fF of wire\n\n")
                slvt = sum(1 for p in data if p["fanout"] is not None and p["master"].endswith("_SL"))
                rows.append([args.label, kind, str(rank), plain(path["start"]), plain(path["end"])]
                            + [f"{figures[k]:.1f}" for k in ("slack", "arrival", "launch", "capture", "crpr", "setup",
                                                            "data", "cell", "wire")]
                            + [str(figures["cells"]), str(slvt), f"{total_length:.1f}", f"{total_cap:.2f}"])
    with open(args.summary, "w") as out:
        out.write("\t".join(["label", "kind", "rank", "start", "end", "slack", "arrival", "launch", "capture", "crpr",
                             "setup", "data", "cell", "wire", "cells", "slvt", "wire_um", "wire_ff"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"path_table: {args.label}: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())

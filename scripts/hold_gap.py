#!/usr/bin/env python3
"""Slack gap between two extractions, endpoint by endpoint."""

import argparse
import math
import sys

CLASSES = ["scan", "scan_enable", "sram", "register", "gate", "port", "other"]
HEADER = ["check", "endpoint", "class", "slack_ps", "startpoint"]


def fail(message):
    print(f"hold_gap: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the header {' '.join(HEADER)}")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(HEADER)}")
        check, endpoint, kind, slack, start = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path} line {number} has no number for the slack: {slack!r}")
        if check not in ("setup", "hold") or kind not in CLASSES or not math.isfinite(value):
            fail(f"{path} line {number} is not an endpoint record: {line!r}")
        slacks[(check, endpoint)] = (kind, value, start)
    for check in ("setup", "hold"):
        if not any(key[0] == check for key in slacks):
            fail(f"{path} has no {check} endpoints")
    print(f"hold_gap: read {len(slacks)} endpoint checks from {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = max(0, math.ceil(share * len(ordered)) - 1)
    return ordered[index]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    if len(ordered) % 2:
        return ordered[middle]
    return (ordered[middle - 1] + ordered[middle]) / 2


def join(flow, signoff, flow_path, signoff_path):
    if flow.keys() != signoff.keys():
        only_flow = len(flow.keys() - signoff.keys())
        only_signoff = len(signoff.keys() - flow.keys())
        fail(f"{flow_path} and {signoff_path} differ in endpoints ({only_flow} and {only_signoff} of their own)")
    gaps = {}
    for key, (kind, slack, start) in flow.items():
        gaps[key] = (kind, slack - signoff[key][1], slack, signoff[key][1], start)
    return gaps


def table(title, gaps, check, below=math.inf):
    rows = [("class", "count", "median", "95th pct", "max", "min")]
    for kind in CLASSES + ["all"]:
        values = [gap for (each, _), (cls, gap, flow, signoff, _) in gaps.items()
                  if each == check and kind in (cls, "all") and min(flow, signoff) < below]
        if not values:
            continue
        rows.append((kind, str(len(values)), *(f"{value:+.2f}" for value in
                     (median(values), percentile(values, 0.95), max(values), min(values)))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    print(f"\n{title}, flow slack minus sign-off slack, ps")
    for row in rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fast", nargs=2, metavar=("FLOW", "SIGNOFF"), required=True,
                        help="slack files of the fast corner")
    parser.add_argument("--slow", nargs=2, metavar=("FLOW", "SIGNOFF"), required=True,
                        help="slack files of the slow corner")
    parser.add_argument("--near", type=float, default=30.0,
                        help="also tabulate hold endpoints whose slack on either file is below this, ps")
    parser.add_argument("--largest", type=int, default=20, help="endpoints to list with the largest hold gap")
    arguments = parser.parse_args()

    corners = {}
    for corner, (flow_path, signoff_path) in (("FF", arguments.fast), ("SS", arguments.slow)):
        corners[corner] = join(read_slacks(flow_path), read_slacks(signoff_path), flow_path, signoff_path)

    # distributions by check and corner
    table("Hold at FF", corners["FF"], "hold")
    table("Hold at SS", corners["SS"], "hold")
    table("Setup at SS", corners["SS"], "setup")

    # endpoints that the hold margin decides
    # Repair only touches endpoints near the margin, so the gap there is what
    # the margin has to cover.
    table(f"Hold at FF below {arguments.near:g} ps", corners["FF"], "hold", arguments.near)
    table(f"Hold at SS below {arguments.near:g} ps", corners["SS"], "hold", arguments.near)

    # widest hold gaps
    ranked = sorted(((gap, corner, endpoint, kind, flow, signoff, start)
                     for corner, gaps in corners.items()
                     for (check, endpoint), (kind, gap, flow, signoff, start) in gaps.items() if check == "hold"),
                    reverse=True)
    print(f"\n{arguments.largest} largest hold gaps, ps")
    print("gap     corner  flow     sign-off  class        endpoint (startpoint)")
    for gap, corner, endpoint, kind, flow, signoff, start in ranked[:arguments.largest]:
        print(f"{gap:+7.2f} {corner:6}  {flow:8.2f} {signoff:8.2f}  {kind:11}  {endpoint} ({start})")

    # worst slack on each side
    print()
    for corner, gaps in corners.items():
        for check in ("hold", "setup"):
            flow = min(record[2] for key, record in gaps.items() if key[0] == check)
            signoff = min(record[3] for key, record in gaps.items() if key[0] == check)
            print(f"hold_gap: worst {check} at {corner}: flow {flow:+.2f} ps, sign-off {signoff:+.2f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Sustained window of the power figure

import argparse
import re
import sys
import tomllib

TOLERANCE_NS = 0.0005


def main():
    parser = argparse.ArgumentParser(description="Hold the [power] window of sign-off configurations to the measured segment of the workload run.")
    parser.add_argument("--log", required=True, help="log of the workload run with the window probe")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period of the run")
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] window must match")
    args = parser.parse_args()

    # read the probe's line and the bench's verdict
    window = None
    passed = False
    with open(args.log) as log:
        for line in log:
            match = re.match(r"WINDOW first_beat_ns (\S+) last_result_ns (\S+) cycles (\d+)$", line.strip())
            if match:
                window = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
            if line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        sys.exit(f"power_window: FAIL the workload run in {args.log} did not end with BENCH PASS")
    if window is None:
        sys.exit(f"power_window: FAIL no WINDOW line in {args.log}")
    first, last, cycles = window
    if first < 0 or last < first:
        sys.exit(f"power_window: FAIL the probe saw no measured segment ({first} to {last} ns)")
    start = first
    end = last + args.period_ns
    measured = round((end - start) / args.period_ns)
    if measured != cycles:
        sys.exit(f"power_window: FAIL {end - start:.3f} ns is not the bench's {cycles} cycles at {args.period_ns} ns")
    print(f"power_window: measured segment {start:.3f} to {end:.3f} ns, {cycles} cycles")

    # compare each configuration's window
    failed = 0
    for path in args.configs:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            print(f"power_window: FAIL {path} has no from_ns and to_ns in [power]")
            failed += 1
            continue
        given = (float(power["from_ns"]), float(power["to_ns"]))
        if abs(given[0] - start) > TOLERANCE_NS or abs(given[1] - end) > TOLERANCE_NS:
            print(f"power_window: FAIL {path} gives {given[0]} to {given[1]} ns, the segment is {start:.3f} to {end:.3f} ns")
            failed += 1
        else:
            print(f"power_window: {path} matches")
    if failed:
        sys.exit(1)
    print("power_window: pass")


if __name__ == "__main__":
    main()

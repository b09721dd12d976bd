#!/usr/bin/env python3
# Port budgets from the timing models

import argparse
import sys
import tomllib
from collections import Counter
from pathlib import Path

from handoff_views import Model, ViewError, bus_of

BUSES = (("coef_", "clk"), ("res_", "clk"), ("apb_", "pclk"))


def main():
    parser = argparse.ArgumentParser(description="Worst port timing of each bus in the two timing models.")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--cell", default="rdoq")
    parser.add_argument("--limits", default="signoff/rdoq.limits.toml")
    parser.add_argument("--slew", type=float, default=20.0, help="data input slew, ps")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="slew at the clock pins, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    args = parser.parse_args()

    try:
        models = {"SS": Model(args.slow, args.cell), "FF": Model(args.fast, args.cell)}
    except (OSError, ViewError) as error:
        sys.exit(f"handoff_budgets: FAIL {error}")
    limits = read_limits(args.limits)
    point = {
        "related_pin_transition": args.clock_slew,
        "constrained_pin_transition": args.slew,
        "input_net_transition": args.clock_slew,
        "total_output_net_capacitance": args.load,
    }

    insertion = []
    inputs = []
    outputs = []
    for clock in ("clk", "pclk"):
        for corner, model in models.items():
            insertion.append([clock, corner, worst(model, clock, "min_clock_tree_path", False, point, min),
                              worst(model, clock, "max_clock_tree_path", False, point, max)])
    for prefix, clock in BUSES:
        for corner, model in models.items():
            early_insertion, late_insertion = next(row[2:] for row in insertion if row[:2] == [clock, corner])
            read = [name for name in model.ports if name.startswith(prefix) and model.find_arcs(name)]
            names = [name for name in read if model.ports[name]["direction"] == "input"]
            if names:
                setup = max(worst(model, name, "setup_rising", False, point, max) for name in names)
                hold = max(worst(model, name, "hold_rising", False, point, max) for name in names)
                inputs.append([prefix + "*", buses(names), clock, corner, setup, hold,
                               setup + late_insertion, hold - early_insertion])
            names = [name for name in read if model.ports[name]["direction"] == "output"]
            if names:
                late = max(worst(model, name, "rising_edge", False, point, max) for name in names)
                early = min(worst(model, name, "rising_edge", True, point, min) for name in names)
                outputs.append([prefix + "*", buses(names), clock, corner, late, early,
                                late - early_insertion, early - late_insertion])

    conditions = f"data slew {args.slew:g} ps, clock slew {args.clock_slew:g} ps, load {args.load:g} fF"
    print(f"handoff_budgets: {Path(args.slow).name} and {Path(args.fast).name} at {conditions}")
    show("Clock insertion", ["clock", "model", "early", "late"], insertion, args.rst)
    show("Inputs", ["bus", "ports", "clock", "model", "setup", "hold",
                    "setup + late insertion", "hold - early insertion"], inputs, args.rst)
    show("Outputs", ["bus", "ports", "clock", "model", "output, late", "output, early",
                     "late output - early insertion", "early output - late insertion"], outputs, args.rst)
    print("\nShares of the period beside the port budgets (setup):")
    for prefix, clock in BUSES:
        period, budget_in, budget_out, uncertainty = limits[prefix]
        print(f"  {prefix}* on {clock}: {period - budget_in - uncertainty:.0f} ps for inputs, "
              f"{period - budget_out - uncertainty:.0f} ps for outputs "
              f"({period:.0f} ps period, {budget_in:.0f} and {budget_out:.0f} ps budgets, {uncertainty:.0f} ps uncertainty)")


def read_limits(path):
    """Period, input budget, output budget and setup uncertainty of each bus, ps."""
    limits = tomllib.loads(Path(path).read_text())
    timing = limits.get("timing", {})
    clocks = {entry["name"]: entry for entry in timing.get("clock", []) if "func" in entry.get("modes", ["func"])}
    found = {}
    for prefix, clock in BUSES:
        ports = [entry for entry in timing.get("port", [])
                 if entry.get("name") == prefix + "*" and "func" in entry.get("modes", ["func"]) and "input_ns" in entry]
        if clock not in clocks or len(ports) != 1:
            sys.exit(f"handoff_budgets: FAIL {path} gives no single budget for {prefix}* on {clock}")
        found[prefix] = (1000 * clocks[clock]["period_ns"], 1000 * ports[0]["input_ns"][1],
                         1000 * ports[0]["output_ns"][1], 1000 * clocks[clock]["uncertainty_ns"][1])
    return found


def worst(model, pin, kind, early, point, pick):
    arcs = model.find_arcs(pin, kind=kind, early=early)
    values = [table.lookup(point) for arc in arcs for name, table in arc["tables"].items()
              if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
    if not values:
        sys.exit(f"handoff_budgets: FAIL {model.path} has no {kind} arc on {pin}")
    return pick(values)


def buses(names):
    counts = Counter(bus_of(name) for name in names)
    return ", ".join(bus if bus in names else f"{bus} ({count} bits)" for bus, count in counts.items())


def show(title, header, rows, rst):
    cells = [[value if isinstance(value, str) else f"{value:.1f}" for value in row] for row in rows]
    if rst:
        print(f"\n.. list-table:: {title} (ps)\n   :header-rows: 1\n")
        for row in [header] + cells:
            print("\n".join(("   * - " if index == 0 else "     - ") + value for index, value in enumerate(row)))
        print()
        return
    widths = [max(len(row[index]) for row in [header] + cells) for index in range(len(header))]
    print(f"\n{title} (ps)")
    for row in [header] + cells:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Timing model read-back

import argparse
import os
import shlex
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

from handoff_views import Model, ViewError, read_def_ports

CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
APB_CHAINS = {7}

ROLES = {
    "setup": "setup",
    "hold": "hold",
    "Reg Clk to Q": "output",
    "width": "width",
    "period": "period",
    "min clock tree path": "latency min",
    "max clock tree path": "latency max",
}
TIMING_TYPES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "output",
    "min_pulse_width": "width",
    "minimum_period": "period",
    "min_clock_tree_path": "latency min",
    "max_clock_tree_path": "latency max",
}


def main():
    parser = argparse.ArgumentParser(description="Read the timing models back and hold them to the layout's ports.")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the unread inputs")
    parser.add_argument("--cell", default="rdoq")
    parser.add_argument("--reader", required=True, help="command of the timing tool that runs a Tcl script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for path in (args.slow, args.fast, args.def_file, args.config):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            sys.exit(f"handoff_liberty: FAIL missing or empty input {path}")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    print(f"handoff_liberty: reading the ports of {args.def_file}")
    layout = read_def_ports(args.def_file)
    unread = unread_inputs(args.config)
    faults = []
    models = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        print(f"handoff_liberty: reading {path} in the timing tool")
        ports, arcs = read_in_tool(args, corner, path, faults)
        if ports is None:
            continue
        try:
            model = Model(path, args.cell)
        except ViewError as error:
            faults.append(f"{Path(path).name}: {error}")
            continue
        models[corner] = model
        name = Path(path).name
        print(f"  {name}: read clean, {model.voltage:.2f} V, {model.temperature:.0f} C, {len(ports)} ports, {len(arcs)} arcs")
        check_ports(name, ports, layout, faults)
        check_arcs(name, ports, arcs, unread, faults)
        check_parse(name, model, arcs, faults)

    if len(models) == 2:
        check_corners(models["slow"], models["fast"], faults)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"handoff_liberty: FAIL {len(faults)} faults")
    print("handoff_liberty: pass")


def unread_inputs(path):
    config = tomllib.loads(Path(path).read_text())
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def read_in_tool(args, corner, path, faults):
    """Ports and arcs as the timing tool reads them."""
    script = Path(__file__).with_name("handoff_liberty.tcl")
    log = Path(args.work) / f"read_{corner}.log"
    environment = {"HANDOFF_MODEL": str(path), "HANDOFF_CELL": args.cell}
    try:
        result = subprocess.run(shlex.split(args.reader) + [str(script)], capture_output=True, text=True,
                                env={**os.environ, **environment}, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"{Path(path).name}: the timing tool did not run ({error})")
        return None, None
    log.write_text(result.stdout + result.stderr)
    name = Path(path).name
    messages = [line[len("reader: "):] for line in result.stdout.splitlines() if line.startswith("reader: ")]
    if result.returncode != 0 or "end" not in result.stdout.splitlines():
        faults.append(f"{name}: the timing tool could not read it ({(messages or result.stderr.splitlines() or ['no message'])[0]}; see {log})")
        return None, None
    if messages:
        faults.append(f"{name}: the timing tool reports {len(messages)} messages, first: {messages[0]}")
    ports = {}
    arcs = []
    for line in result.stdout.splitlines():
        if line.startswith("port "):
            _, port, direction, clock = line.split()
            ports[port] = (direction, clock == "1")
        elif line.startswith("arc "):
            _, source, target, early, role = line.split(" ", 4)
            if role not in ROLES:
                faults.append(f"{name}: arc {source} to {target} has the unexpected role {role}")
                continue
            clock = target if source == "-" else source
            arcs.append((target, ROLES[role], clock, early == "early"))
    return ports, arcs


def check_ports(name, ports, layout, faults):
    wrong = []
    for port, entry in sorted(layout.items()):
        direction = entry["direction"] if entry["use"] == "signal" else entry["use"]
        if port not in ports:
            wrong.append(f"{port} of the layout is not a port of the model")
        elif ports[port][0] != direction:
            wrong.append(f"{port} is {ports[port][0]} in the model and {direction} in the layout")
    extra = sorted(set(ports) - set(layout))
    wrong.extend(f"{port} is a port of the model but not of the layout" for port in extra)
    if wrong:
        faults.append(f"{name}: {wrong[0]}{more(wrong, 'port')}")
    else:
        print(f"pass {name}: the {len(layout)} ports of the layout, with their directions")


def expected_arcs(port, direction, unread):
    """The set of (role, clock) that a port must carry, or None if no rule covers it."""
    if port in unread:
        return set()
    if port in CLOCKS:
        return {("width", port), ("period", port), ("latency min", port), ("latency max", port)}
    if port in RESETS:
        return {("setup", clock) for clock in CLOCKS}
    if port == "scan_en":
        return {(role, clock) for role in ("setup", "hold") for clock in CLOCKS}
    chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if chain:
        clock = "pclk" if int(chain.group(1)) in APB_CHAINS else "clk"
    elif port.startswith(("coef_", "res_")):
        clock = "clk"
    elif port.startswith("apb_"):
        clock = "pclk"
    else:
        return None
    if direction == "input":
        return {("setup", clock), ("hold", clock)}
    return {("output", clock), ("output early", clock)}


def check_arcs(name, ports, arcs, unread, faults):
    found = {}
    for target, role, clock, early in arcs:
        found.setdefault(target, set()).add((role + (" early" if early else ""), clock))
    wrong = []
    counts = Counter()
    for port, (direction, is_clock) in sorted(ports.items()):
        if direction in ("power", "ground"):
            continue
        expected = expected_arcs(port, direction, unread)
        if expected is None:
            wrong.append(f"{port} has no rule for its arcs")
            continue
        if (port in CLOCKS) != is_clock:
            wrong.append(f"{port} is {'' if is_clock else 'not '}marked as a clock")
        have = found.get(port, set())
        for role, clock in sorted(expected - have):
            wrong.append(f"{port} lacks {role} against {clock}")
        for role, clock in sorted(have - expected):
            wrong.append(f"{port} has an unexpected {role} arc against {clock}")
        for role, clock in have & expected:
            counts[role] += 1
    if wrong:
        for line in wrong[:5]:
            print(f"  {line}")
        faults.append(f"{name}: {wrong[0]}{more(wrong, 'arc')}")
        return
    summary = ", ".join(f"{counts[role]} {role}" for role in sorted(counts))
    print(f"pass {name}: every port has its arcs ({summary}); "
          f"{', '.join(sorted(unread))} unread, without arcs")


def check_parse(name, model, arcs, faults):
    """The tables read here must be the arcs that the tool read."""
    parsed = Counter((arc["pin"], TIMING_TYPES.get(arc["type"], arc["type"]),
                      arc["related"] or arc["pin"], arc["early"]) for arc in model.arcs)
    if parsed != Counter(arcs):
        difference = (parsed - Counter(arcs)) + (Counter(arcs) - parsed)
        faults.append(f"{name}: the tables read here differ from the tool's arcs, such as {next(iter(difference))}")


def check_corners(slow, fast, faults):
    """The fast clock-to-output must lie below the slow one at every point."""
    compared = 0
    points = 0
    worst = None
    wrong = []
    for arc in slow.arcs:
        if arc["type"] != "rising_edge":
            continue
        twins = fast.find_arcs(arc["pin"], arc["related"], arc["type"], arc["early"])
        if len(twins) != 1:
            wrong.append(f"{arc['pin']} has {len(twins)} matching clock-to-output arcs in the fast model")
            continue
        for kind in ("cell_rise", "cell_fall"):
            slow_table = arc["tables"].get(kind)
            fast_table = twins[0]["tables"].get(kind)
            if slow_table is None or fast_table is None:
                wrong.append(f"{arc['pin']} has no {kind} table in one model")
                continue
            compared += 1
            for point in common_points(slow_table, fast_table):
                points += 1
                margin = slow_table.lookup(point) - fast_table.lookup(point)
                if worst is None or margin < worst[0]:
                    worst = (margin, arc["pin"], kind, arc["early"], point)
                if margin <= 0:
                    wrong.append(f"{arc['pin']} {kind} {'early' if arc['early'] else 'late'}: fast {fast_table.lookup(point):.1f} ps "
                                 f"is not below slow {slow_table.lookup(point):.1f} ps at {describe(point)}")
    if compared == 0:
        wrong.append("no clock-to-output arcs to compare")
    if wrong:
        for line in wrong[:5]:
            print(f"  {line}")
        faults.append(f"fast against slow: {wrong[0]}{more(wrong)}")
        return
    margin, pin, kind, early, point = worst
    print(f"pass the fast clock-to-output lies below the slow one in {compared} tables at {points} points; "
          f"least margin {margin:.1f} ps ({pin} {kind} {'early' if early else 'late'} at {describe(point)})")


def common_points(slow_table, fast_table):
    """Index points of the slow table that lie within the fast table's indices."""
    points = []
    for point in slow_table.points():
        inside = True
        for variable, index in zip(fast_table.variables, fast_table.indices):
            if variable in point and not index[0] <= point[variable] <= index[-1]:
                inside = False
        if inside:
            points.append(point)
    return points


def describe(point):
    words = {"input_net_transition": "slew", "total_output_net_capacitance": "load"}
    units = {"input_net_transition": "ps", "total_output_net_capacitance": "fF"}
    return ", ".join(f"{words.get(name, name)} {value:g} {units.get(name, '')}".strip() for name, value in point.items())


def more(wrong, kind=""):
    count = len(wrong) - 1
    noun = "fault" if count == 1 else "faults"
    return f", with {count} more {kind + ' ' if kind else ''}{noun}" if count else ""


if __name__ == "__main__":
    main()

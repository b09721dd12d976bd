#!/usr/bin/env python3
# Power by unit

import argparse
import gc
import gzip
import json
import re
import sys
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

RULES_HELP = """\
Every instance of instances.tsv goes to exactly one row, by the first rule
that takes it:

  fill        a fill, tap or decap cell (by cell name)
  macro       an SRAM macro (a Liberty cell with a memory group)
  clock       a clock tree cell: a buffer, inverter or clock gate found by
              tracing back from every register and SRAM clock pin to a port,
              and a buffer or inverter hanging on such a net with no load
  spare       an instance named spare_*
  hold        an instance named hold*
  port        a buffer or inverter on a block input, or in series behind
              one, or in a series chain that ends at a block output
  name        a hierarchical name under a unit (registers keep theirs)
  fanout      the unit holding most of the first registers that the cell's
              outputs reach through logic; a tie goes to the earlier row
  fanin       for a cell whose outputs reach no register (only ports, SRAM
              or clock gate pins), the same count over the last registers
              that reach its inputs
  ports       a connected logic cell with neither, which lies between
              ports, SRAM pins and clock gate enables alone

A register, clock gate or SRAM that no rule above takes stays unassigned.

The rule counts, the by-kind figures of report.json and the block's own
power (without the SRAM macros) are printed beside the table. The script
fails on an instance with power that no rule takes, on a non-fill instance
in only one of the netlist and instances.tsv, on a line of either that it
cannot read, and when report.json and instances.tsv disagree.
"""

CAPTION_RULE = ("named cells by hierarchy, synthesis-named cells by the unit with most of the first "
                "registers in their fanout cone (else their fanin cone), clock tree traced from the "
                "clock pins to the ports, ``hold*``, ``spare_*`` and port buffers by name and port, "
                "fill, tap and decap by cell")

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
FILL_CELLS = ("FILLER*", "TAPCELL*", "DECAP*")
TOLERANCE_MW = 0.001

LANE = re.compile(r"g_lane\[(\d+)\]$")
LANE_UNITS = [("u_coef_buffer", "coefficient buffer"), ("u_descriptor_queue", "descriptor queue"),
              ("u_walk_reader", "walk reader"), ("u_branch_metric", "branch metric"),
              ("u_trellis", "trellis"), ("u_traceback", "traceback"), ("u_result_buffer", "result buffer")]
TOP_UNITS = [("u_distributor", "distributor"), ("u_merger", "merger"), ("u_cost_generator", "cost generator"),
             ("u_survivor_memory", "survivor memory"),
             ("u_apb_slave", "APB side"), ("u_core_registers", "APB side"),
             ("u_core_reset_clk", "APB side"), ("u_core_reset_pclk", "APB side"),
             ("u_apb_reset_clk", "APB side"), ("u_apb_reset_pclk", "APB side")]
APB_SIDE = "APB slave, core registers, the four reset synchronizers and the APB request and acknowledge synchronizers"
SPECIAL_ROWS = ["SRAMs", "clock tree", "hold buffers", "spares", "port buffers", "ports", "fill, tap and decap"]
RULE_ORDER = ("fill", "macro", "clock", "spare", "hold", "port", "name", "fanout", "fanin", "ports")


class Failure(Exception):
    pass


def progress(message):
    print(f"power_units: {message}", flush=True)


def fail(message):
    raise Failure(message)


def excerpt(text):
    return " ".join(text[:120].split())[:80]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def open_text(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"no {what} at {path}")
    if path.suffix == ".gz":
        return gzip.decompress(path.read_bytes()).decode("latin-1")
    return path.read_text(errors="replace")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.memory = False
        self.gate = False
        self.gate_clock = None
        self.gate_out = None

    @property
    def kind(self):
        if self.memory:
            return "macro"
        if self.gate:
            return "gate"
        if self.sequential:
            return "register"
        return "logic"

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def single(self):
        # Tell a buffer or inverter from the function of its one output.
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        source = self.inputs[0]
        if function == source:
            return "buffer"
        if function in (f"!{source}", f"{source}'"):
            return "inverter"
        return None


LIBERTY_PATTERNS = {
    "cell": re.compile(r"cell\s*\(\s*\"?([\w$]+)"),
    "pin": re.compile(r"pin\s*\(\s*\"?([\w$\[\]]+)"),
    "bus": re.compile(r"bus\s*\(\s*\"?([\w$]+)"),
    "ff": re.compile(r"ff\s*\("),
    "latch": re.compile(r"latch\s*\("),
    "statetable": re.compile(r"statetable\s*\("),
    "memory": re.compile(r"memory\s*\("),
    "direction": re.compile(r"direction\s*:\s*\"?(\w+)"),
    "clock": re.compile(r"clock\s*:\s*\"?(\w+)"),
    "function": re.compile(r"function\s*:\s*\"([^\"]*)\""),
    "integrated": re.compile(r"clock_gating_integrated_cell\s*:"),
    "gate_pin": re.compile(r"clock_gate_(\w+?)_pin\s*:\s*\"?true"),
}


def read_liberty(paths, pool):
    files = [pool.submit(liberty_cells, path) for path in paths]

    def collect():
        cells = {}
        for job in files:
            for name, cell in job.result().items():
                cells.setdefault(name, cell)
        for cell in cells.values():
            if cell.gate and (cell.gate_clock is None or cell.gate_out is None):
                fail(f"clock gate {cell.name} has no clock or output pin in its Liberty")
        return cells
    return collect


def liberty_cells(path):
    cells = {}
    text = open_text(path, "Liberty file")

    # Collect the few statements that matter in file order
    events = []
    for kind, pattern in LIBERTY_PATTERNS.items():
        for match in pattern.finditer(text):
            start = match.start()
            if start and (text[start - 1].isalnum() or text[start - 1] == "_"):
                continue
            events.append((start, kind, match.group(1) if match.groups() else None))
    events.sort()

    # Build the cells
    cell = None
    pin = None
    for _, kind, value in events:
        if kind == "cell":
            cell = cells.setdefault(value, Cell(value))
            pin = None
        elif cell is None:
            continue
        elif kind in ("pin", "bus"):
            pin = value
        elif kind == "direction" and pin is not None:
            if value in ("input", "output", "inout"):
                cell.pins[pin] = value
        elif kind == "clock" and pin is not None and value == "true":
            cell.clock_pins.add(pin)
        elif kind == "function" and pin is not None:
            cell.functions[pin] = value
        elif kind in ("ff", "latch", "statetable"):
            cell.sequential = True
        elif kind == "memory":
            cell.memory = True
        elif kind == "integrated":
            cell.gate = True
        elif kind == "gate_pin" and pin is not None:
            if value == "clock":
                cell.gate_clock = pin
            elif value == "out":
                cell.gate_out = pin
    if not cells:
        fail(f"no cell in the Liberty file {path}")
    return cells


HEADER_PORT = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+)")
STATEMENT = re.compile(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")


def fill_pattern(patterns):
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + "$")


def read_netlist(path, fill):
    text = open_text(path, "netlist")
    if "//" in text:
        text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = []
    fills = {}
    in_module = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        if statement.startswith("module "):
            in_module = True
            continue
        if statement.startswith("endmodule"):
            in_module = False
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if not in_module:
            fail(f"netlist: cannot read '{excerpt(statement)}' outside a module")

        # Skip fill cells cheaply, since they are nearly all of the statements
        if statement.endswith("()"):
            words = statement[:-2].split()
            if len(words) != 2:
                fail(f"netlist: cannot read '{excerpt(statement)}'")
            skip = fills.get(words[0])
            if skip is None:
                skip = fills[words[0]] = bool(fill.match(words[0]))
            if not skip:
                instances.append((plain(words[1]), words[0], []))
            continue

        keyword = statement[:statement.find(" ")] if " " in statement else statement
        if keyword in ("input", "output", "inout"):
            match = HEADER_PORT.match(statement)
            high, low, names = match.group(2), match.group(3), match.group(4)
            for name in names.split(","):
                name = plain(name.strip())
                if high is None:
                    ports[name] = keyword
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            fail(f"netlist: assign statements are not read ('{excerpt(statement)}')")

        # Read an instance and its pins
        match = STATEMENT.match(statement)
        if not match:
            fail(f"netlist: cannot read '{excerpt(statement)}'")
        master, name, body = match.groups()
        found = CONNECTION.findall(body)
        if len(found) != body.count("("):
            fail(f"netlist: cannot read the pins of {plain(name)}")
        connections = []
        for pin, net in found:
            if net[:1] == "{":
                nets = [plain(part.strip()) for part in net[1:-1].split(",")]
                connections.append((pin, [net for net in nets if net and "'" not in net]))
            elif net[:1] == "\\":
                connections.append((pin, [net[1:].rstrip()]))
            elif net and "'" not in net:
                connections.append((pin, [net]))
        instances.append((plain(name), master, connections))
    if not instances:
        fail(f"netlist: no instance in {path}")
    return ports, instances


def read_power(path, fill):
    path = Path(path)
    if not path.is_file():
        fail(f"no instances.tsv at {path}")
    rows = {}
    fills = [0, 0.0, 0.0, 0.0, 0.0]
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(f"instances.tsv has no column {column}")
        index = [header.index(column) for column in COLUMNS]
        width = len(header)
        zero = ("0.0", "0.0", "0.0", "0.0")
        fill_cells = {}
        standard = tuple(header) == COLUMNS
        quiet = "\t0.0\t0.0\t0.0\t0.0\n"
        for number, line in enumerate(handle, start=2):

            # Take the zero rows of fill cells, most of the file, on a short path
            if standard and line.endswith(quiet) and line.count("\t") == 5:
                name, cell, _ = line.split("\t", 2)
                skip = fill_cells.get(cell)
                if skip is None:
                    skip = fill_cells[cell] = bool(fill.match(cell))
                if skip and name:
                    fills[0] += 1
                    continue

            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"instances.tsv line {number}: cannot read '{line.strip()[:80]}' ({len(fields)} fields, not {width})")
            name, cell = fields[index[0]], fields[index[1]]
            texts = tuple(fields[column] for column in index[2:])
            if texts == zero:
                values = (0.0, 0.0, 0.0, 0.0)
            else:
                try:
                    values = tuple(float(value) for value in texts)
                except ValueError:
                    fail(f"instances.tsv line {number}: cannot read '{line.strip()[:80]}'")
                if abs(values[3] - values[0] - values[1] - values[2]) > 1e-9 + 1e-6 * abs(values[3]):
                    fail(f"instances.tsv line {number}: total_w of {name} is not the sum of its parts")
            if not name or not cell:
                fail(f"instances.tsv line {number}: cannot read '{line.strip()[:80]}'")
            skip = fill_cells.get(cell)
            if skip is None:
                skip = fill_cells[cell] = bool(fill.match(cell))
            if skip:
                fills[0] += 1
                for column in range(4):
                    fills[column + 1] += values[column]
                continue
            if name in rows:
                fail(f"instances.tsv line {number}: {name} is listed twice")
            rows[name] = (cell, values)
    return rows, fills


def read_report(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no report.json at {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"report.json at {path} cannot be read or has no figures")
    if not isinstance(figures, dict):
        fail(f"report.json at {path} has no figures")
    for figure in FIGURES:
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"report.json has no figure {figure}")
    return figures


def read_adders(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no limits file at {path}")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"limits file {path} cannot be read: {error}")
    return limits.get("power", {}).get("macro_mw", {})


class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.names = [name for name, _, _ in instances]
        self.masters = [master for _, master, _ in instances]
        self.cells = []
        self.driver = {}
        self.sinks = {}
        self.inputs = []
        self.outputs = []
        self.pins = []

        # Connect every pin
        for net, direction in ports.items():
            if direction == "input":
                self.driver[net] = -1
        missing = {}
        for index, (name, master, connections) in enumerate(instances):
            cell = cells.get(master)
            if cell is None:
                missing.setdefault(master, name)
                self.cells.append(None)
                self.inputs.append([])
                self.outputs.append([])
                self.pins.append({})
                continue
            self.cells.append(cell)
            inputs = []
            outputs = []
            pins = {}
            for pin, nets in connections:
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"netlist: {name} connects {pin}, which its cell {master} does not have")
                pins[pin] = nets
                for net in nets:
                    if direction == "output":
                        if self.driver.get(net, -2) != -2:
                            fail(f"netlist: net {net} has more than one driver ({name} among them)")
                        self.driver[net] = index
                        outputs.append(net)
                    else:
                        self.sinks.setdefault(net, []).append((index, pin))
                        inputs.append(net)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.pins.append(pins)
        if missing:
            listed = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items())[:5])
            fail(f"netlist: no Liberty cell for {len(missing)} cell types: {listed}")

    def kind(self, index):
        return self.cells[index].kind


def clock_tree(design):
    # Trace back from every register and SRAM clock pin
    clock_cells = set()
    clock_nets = set()
    roots = set()
    logic_driven = 0
    pending = []
    for index, cell in enumerate(design.cells):
        if cell.kind in ("register", "macro"):
            for pin in cell.clock_pins:
                pending.extend(design.pins[index].get(pin, []))
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = design.driver.get(net, -2)
        if driver == -1:
            roots.add(net)
            continue
        if driver == -2:
            continue
        cell = design.cells[driver]
        if cell.kind == "gate":
            clock_cells.add(driver)
            pending.extend(design.pins[driver].get(cell.gate_clock, []))
        elif cell.single():
            clock_cells.add(driver)
            pending.extend(design.inputs[driver])
        else:
            logic_driven += 1

    # Add the unloaded buffers on clock nets
    loads = list(clock_nets)
    while loads:
        net = loads.pop()
        for sink, _ in design.sinks.get(net, []):
            if sink in clock_cells or not design.cells[sink].single():
                continue
            if all(not design.sinks.get(output) for output in design.outputs[sink]):
                clock_cells.add(sink)
                loads.extend(design.outputs[sink])
    return clock_cells, roots, logic_driven


def port_buffers(design):
    found = set()

    # Follow buffers from each input port while they are in series
    for net, direction in design.ports.items():
        if direction != "input":
            continue
        pending = [sink for sink, _ in design.sinks.get(net, []) if design.cells[sink].single()]
        while pending:
            sink = pending.pop()
            if sink in found:
                continue
            found.add(sink)
            loads = design.sinks.get(design.outputs[sink][0], []) if design.outputs[sink] else []
            if len(loads) == 1 and design.cells[loads[0][0]].single():
                pending.append(loads[0][0])

    # Follow buffers back from each output port while they drive nothing else
    for net, direction in design.ports.items():
        while direction == "output":
            driver = design.driver.get(net, -2)
            if driver < 0 or driver in found or not design.cells[driver].single():
                break
            found.add(driver)
            net = design.inputs[driver][0]
            if len(design.sinks.get(net, [])) != 1 or net in design.ports:
                break
    return found


def unit_of_name(name, lanes):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    lane = LANE.match(parts[0])
    if lane:
        number = lane.group(1)
        lanes.add(int(number))
        if parts[1] == "u_lane" and len(parts) > 3:
            for module, label in LANE_UNITS:
                if parts[2] == module:
                    return f"lane {number} {label}"
            return f"lane {number} {parts[2].removeprefix('u_').replace('_', ' ')}"
        return f"lane {number} lane level"
    for module, label in TOP_UNITS:
        if parts[0] == module:
            return label
    return None


def row_order(names, lanes):
    rows = []
    for lane in sorted(lanes):
        rows.extend(f"lane {lane} {label}" for _, label in LANE_UNITS)
        extra = sorted({name for name in names if name.startswith(f"lane {lane} ")} - set(rows))
        rows.extend(extra)
    for _, label in TOP_UNITS:
        if label not in rows:
            rows.append(label)
    rows.extend(SPECIAL_ROWS)
    return rows


def cones(design, unit, order):
    # Number the registers by row, so that a row is a range of bits
    position = {row: number for number, row in enumerate(order)}
    registers = sorted((position[unit[index]], index) for index in range(len(design.cells))
                       if design.kind(index) == "register" and unit.get(index) in position)
    bit = {}
    ranges = {}
    for number, (row, index) in enumerate(registers):
        bit[index] = 1 << number
        low, high = ranges.get(row, (number, number))
        ranges[row] = (low, number + 1)
    spans = [(order[row], low, high, (1 << (high - low)) - 1) for row, (low, high) in sorted(ranges.items())]

    def majority(mask):
        best = None
        count = 0
        top = mask.bit_length()
        for row, low, high, window in spans:
            if low >= top:
                break
            found = ((mask >> low) & window).bit_count()
            if found > count:
                best, count = row, found
        return best

    fanout = {}
    fanin = {}

    def walk(start, memo, neighbours):
        # Depth first, so that each logic cell is summed once
        stack = [(start, iter(neighbours(start)))]
        active = {start}
        mask = 0
        partial = [0]
        while stack:
            index, items = stack[-1]
            advanced = False
            for other in items:
                if other in bit:
                    partial[-1] |= bit[other]
                elif design.kind(other) != "logic":
                    continue
                elif other in memo:
                    partial[-1] |= memo[other]
                elif other in active:
                    fail(f"netlist: combinational loop through {design.names[index]} and {design.names[other]}")
                else:
                    stack.append((other, iter(neighbours(other))))
                    active.add(other)
                    partial.append(0)
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            active.discard(index)
            mask = partial.pop()
            memo[index] = mask
            if partial:
                partial[-1] |= mask
        return mask

    def downstream(index):
        for net in design.outputs[index]:
            for sink, _ in design.sinks.get(net, []):
                yield sink

    def upstream(index):
        for net in design.inputs[index]:
            driver = design.driver.get(net, -2)
            if driver >= 0:
                yield driver

    def assign(index):
        mask = fanout[index] if index in fanout else walk(index, fanout, downstream)
        if mask:
            return "fanout", majority(mask)
        mask = fanin[index] if index in fanin else walk(index, fanin, upstream)
        if mask:
            return "fanin", majority(mask)
        return None, None

    return assign


def classify(design):
    unit = {}
    rule = {}
    lanes = set()

    # Clock network
    clock_cells, roots, logic_driven = clock_tree(design)
    progress(f"clock tree: {len(clock_cells)} cells from {', '.join(sorted(roots)) or 'no port'}"
             + (f", {logic_driven} clock nets driven by logic" if logic_driven else ""))

    # Buffer chains at the ports
    port_cells = port_buffers(design)

    # Rules by cell, name and port
    for index, name in enumerate(design.names):
        cell = design.cells[index]
        if cell.kind == "macro":
            unit[index], rule[index] = "SRAMs", "macro"
        elif index in clock_cells:
            unit[index], rule[index] = "clock tree", "clock"
        elif name.startswith("spare_"):
            unit[index], rule[index] = "spares", "spare"
        elif name.startswith("hold"):
            unit[index], rule[index] = "hold buffers", "hold"
        elif index in port_cells:
            unit[index], rule[index] = "port buffers", "port"
        else:
            label = unit_of_name(name, lanes)
            if label is not None:
                unit[index], rule[index] = label, "name"
    order = row_order(set(unit.values()), lanes)

    # Rules by connectivity
    assign = cones(design, unit, order)
    for index, name in enumerate(design.names):
        if index in unit or design.kind(index) != "logic":
            continue
        how, label = assign(index)
        if how is None and (design.inputs[index] or design.outputs[index]):
            how, label = "ports", "ports"
        if how is not None:
            unit[index], rule[index] = label, how
    return unit, rule, order


def millis(values):
    return [value * 1e3 for value in values]


def main():
    parser = argparse.ArgumentParser(
        description="Split sign-off's per-instance power into the units of the block.",
        epilog=RULES_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off run folder (holds report.json and power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run signed off")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the standard cells and macros")
    parser.add_argument("--limits", required=True, help="limits file with the SRAM adders (power.macro_mw)")
    parser.add_argument("--out", required=True, help="folder for power_units.tsv, power_rules.tsv and power_units.rst")
    parser.add_argument("--fill", nargs="+", default=list(FILL_CELLS), help="cell names of fill, tap and decap cells")
    args = parser.parse_args()
    started = time.time()

    # The collector would walk the millions of small objects read here again and again, for nothing.
    gc.disable()
    try:
        report(args, started)
    except Failure as failure:
        print(f"power_units: FAIL {failure}", flush=True)
        sys.exit(1)


def report(args, started):
    fill = fill_pattern(args.fill)
    run = Path(args.run)

    # Read the inputs, the Liberty files beside the rest
    figures = read_report(run / "report.json")
    adders = read_adders(args.limits)
    with ProcessPoolExecutor(max_workers=min(3, len(args.libs))) as pool:
        libraries = read_liberty(args.libs, pool)
        ports, instances = read_netlist(args.netlist, fill)
        progress(f"read {len(instances)} instances and {len(ports)} port bits from {args.netlist} "
                 f"({time.time() - started:.1f} s)")
        power, fills = read_power(run / "power" / "instances.tsv", fill)
        progress(f"read {len(power)} instances and {fills[0]} fill, tap and decap cells from instances.tsv "
                 f"({time.time() - started:.1f} s)")
        cells = libraries()
    progress(f"read {len(cells)} Liberty cells from {len(args.libs)} files ({time.time() - started:.1f} s)")

    # Match the netlist with instances.tsv
    netlist_names = {name: master for name, master, _ in instances}
    only_power = sorted(set(power) - set(netlist_names))
    only_netlist = sorted(set(netlist_names) - set(power))
    if only_power:
        fail(f"{len(only_power)} instances of instances.tsv are not in the netlist: {', '.join(only_power[:5])}")
    if only_netlist:
        fail(f"{len(only_netlist)} instances of the netlist are not in instances.tsv: {', '.join(only_netlist[:5])}")
    for name, master in netlist_names.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in instances.tsv")

    # Assign every instance
    design = Design(ports, instances, cells)
    unit, rule, order = classify(design)
    progress(f"assigned {len(unit)} of {len(design.names)} instances ({time.time() - started:.1f} s)")

    # Sum by row and by rule
    table = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in order}
    rules = {name: [0, 0.0] for name in RULE_ORDER}
    table["fill, tap and decap"] = list(fills)
    rules["fill"] = [fills[0], fills[4]]
    unassigned = []
    for index, name in enumerate(design.names):
        values = power[name][1]
        if index not in unit:
            unassigned.append((name, values[3]))
            continue
        entry = table[unit[index]]
        entry[0] += 1
        for column in range(4):
            entry[column + 1] += values[column]
        rules[rule[index]][0] += 1
        rules[rule[index]][1] += values[3]
    powered = [name for name, total in unassigned if total != 0.0]
    if powered:
        fail(f"{len(powered)} instances with power are left unassigned: {', '.join(powered[:5])}")
    if unassigned:
        progress(f"{len(unassigned)} instances without power are in no row: {', '.join(name for name, _ in unassigned[:5])}")

    # Hold the sums to the raw file and to report.json
    raw = [fills[column + 1] + sum(values[1][column] for values in power.values()) for column in range(4)]
    summed = [sum(entry[column + 1] for entry in table.values()) for column in range(4)]
    for column, label in enumerate(("internal", "switching", "leakage", "total")):
        if abs(summed[column] - raw[column]) > 1e-9:
            fail(f"the rows' {label} power differs from instances.tsv")
    adder = 0.0
    for index, cell in enumerate(design.cells):
        if cell.kind == "macro":
            adder += float(adders.get(design.masters[index], 0.0))
    checks = [("internal", raw[0] * 1e3, figures["internal_power_mw"]),
              ("switching", raw[1] * 1e3, figures["switching_power_mw"]),
              ("leakage", raw[2] * 1e3, figures["leakage_power_mw"]),
              ("total with the SRAM adders", raw[3] * 1e3 + adder, figures["power_mw"]),
              ("block without SRAMs", (raw[3] - table["SRAMs"][4]) * 1e3,
               figures["power_mw"] - figures["macro_power_mw"])]
    for label, ours, theirs in checks:
        if abs(ours - theirs) > TOLERANCE_MW:
            fail(f"report.json gives {theirs:.3f} mW for {label}, instances.tsv {ours:.3f} mW")
    progress(f"sums agree with report.json within {TOLERANCE_MW} mW (SRAM adders {adder:.3f} mW from {args.limits})")

    # Write the tables
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [("unit", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw")]
    for row in order:
        entry = table[row]
        if row in ("ports",) and entry[0] == 0:
            continue
        lines.append((row, str(entry[0]), *(f"{value:.3f}" for value in millis(entry[1:]))))
    count = sum(entry[0] for entry in table.values())
    lines.append(("total", str(count), *(f"{value:.3f}" for value in millis(summed))))
    own = [summed[column] - table["SRAMs"][column + 1] for column in range(4)]
    lines.append(("block without SRAMs", str(count - table["SRAMs"][0]),
                  *(f"{value:.3f}" for value in millis(own))))
    (out / "power_units.tsv").write_text("".join("\t".join(line) + "\n" for line in lines))

    rule_lines = [("rule", "instances", "total_mw")]
    rule_lines += [(name, str(rules[name][0]), f"{rules[name][1] * 1e3:.3f}") for name in RULE_ORDER]
    (out / "power_rules.tsv").write_text("".join("\t".join(line) + "\n" for line in rule_lines))

    kinds = [("power_mw", figures["power_mw"]),
             ("internal_power_mw", figures["internal_power_mw"]),
             ("switching_power_mw", figures["switching_power_mw"]),
             ("leakage_power_mw", figures["leakage_power_mw"]),
             ("clock_power_mw", figures["clock_power_mw"]),
             ("sequential_power_mw", figures["sequential_power_mw"]),
             ("combinational_power_mw", figures["combinational_power_mw"]),
             ("macro_power_mw", figures["macro_power_mw"]),
             ("power_mw - macro_power_mw", figures["power_mw"] - figures["macro_power_mw"])]
    caption = (f"Power by unit (mW), {CAPTION_RULE}. "
               f"SRAM adders of {adder:.1f} mW are not included. The APB side holds the {APB_SIDE}.")
    rst = [list_table(caption, lines), "",
           list_table("By kind, from report.json (mW)", [("figure", "mW")] + [(name, f"{value:.3f}") for name, value in kinds]),
           "", list_table("Instances and power that each rule assigned", rule_lines)]
    (out / "power_units.rst").write_text("\n".join(rst))

    # Print the results
    print()
    print_table(lines)
    print()
    print_table([("figure of report.json", "mW")] + [(name, f"{value:.3f}") for name, value in kinds])
    print()
    print_table(rule_lines)
    print()
    progress(f"wrote {out / 'power_units.tsv'}, {out / 'power_rules.tsv'} and {out / 'power_units.rst'}")
    progress(f"pass in {time.time() - started:.1f} s")


def list_table(title, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in lines:
        text.append(f"   * - {line[0]}")
        text.extend(f"     - {value}" for value in line[1:])
    return "\n".join(text) + "\n"


def print_table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
        print("  ".join(cells))


if __name__ == "__main__":
    main()

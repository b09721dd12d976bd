#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
import time

import numpy

UNITS = [f"g_lane[{lane}].u_lane.{unit}" for lane in (0, 1)
         for unit in ("u_walk_reader", "u_branch_metric", "u_trellis", "u_traceback",
                      "u_descriptor_queue", "u_result_buffer", "u_coef_buffer")]
UNITS += ["u_distributor", "u_merger", "u_survivor_memory", "u_cost_generator",
          "u_apb_slave", "u_core_registers"]

SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES",
                    "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SPARE_NAME = re.compile(r"spare_(\d+)_(?:(tie)|(.+)_(\d+))$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STATUSES = {"PLACED", "FIXED", "COVER", "FIRM", "UNPLACED"}
PLACEMENT_DAMAGE = ("removed", "resized", "moved", "group_moved", "kind_missing")
DAMAGES = PLACEMENT_DAMAGE + ("untied", "output_loaded", "clock_open")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}", flush=True)


def progress(message):
    print(f"check_spares: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]

    def clock_input(self):
        for pin, (direction, use) in self.pins.items():
            if direction == "INPUT" and use == "CLOCK":
                return pin
        return None


def read_lef(paths):
    masters = {}
    site_height = None
    for path in paths:
        master = None
        pin = None
        in_site = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and master is None:
                    in_site = True
                elif in_site and key == "SIZE":
                    site_height = site_height or float(words[3])
                elif in_site and key == "END":
                    in_site = False
                elif key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = words[1]
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and key == "USE":
                    master.pins[pin][1] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, site_height


class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}


def read_def(path, spares_only=False):
    layout = Layout()
    declared = {}
    counted = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    section = None
    statement = []
    net = None
    collecting = False
    start = time.time()
    lines = 0
    with open(path) as stream:
        for line in stream:
            lines += 1
            if section == "NETS":
                stripped = line.strip()
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if net is None:
                    if not stripped.startswith("- "):
                        if stripped:
                            fail(f"{path}: net entry not understood at line {lines}")
                        continue
                    name, _, stripped = stripped[2:].partition(" ")
                    net = []
                    layout.nets[name] = net
                    counted["NETS"] += 1
                    collecting = True
                if collecting:
                    head, plus, _ = stripped.partition("+")
                    net.extend(CONNECTION.findall(head))
                    if plus:
                        collecting = False
                if stripped.endswith(";"):
                    net = None
                continue
            if section in SKIPPED_SECTIONS:
                if line.startswith("END " + section):
                    section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                stripped = line.strip()
                if stripped.startswith("END " + section):
                    section = None
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    fail(f"{path}: {section} entry not understood at line {lines}")
                    continue
                counted[section] += 1
                if section == "PINS":
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                    layout.ports[words[1]] = direction
                    continue
                if spares_only and not words[1].startswith("spare_"):
                    continue
                status, x, y, orient = "UNPLACED", 0, 0, "N"
                for index in range(3, len(words)):
                    if words[index] in STATUSES and words[index - 1] == "+":
                        status = words[index]
                        if status != "UNPLACED":
                            x, y = int(words[index + 2]), int(words[index + 3])
                            orient = words[index + 5]
                        break
                layout.components[words[1]] = [words[2], status, x, y, orient]
                continue
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in counted or key in SKIPPED_SECTIONS:
                section = key
                declared[key] = int(words[1])
                if key == "NETS" and spares_only:
                    break
                if key in counted:
                    progress(f"reading {key.lower()} ({declared[key]}) of {path} after {time.time() - start:.1f} s")
                continue
            if key == "END" and len(words) > 1 and words[1] == "DESIGN":
                section = "DONE"
                break
            if key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "ROW":
                layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif key not in STATEMENTS and not key.startswith("#"):
                fail(f"{path}: unparsed section {key} at line {lines}")
    wanted = ("COMPONENTS", "PINS") if spares_only else ("COMPONENTS", "PINS", "NETS")
    for key in wanted:
        if key not in declared:
            fail(f"{path}: no {key} section")
        elif counted[key] != declared[key]:
            fail(f"{path}: {key} declares {declared[key]} entries and {counted[key]} were read")
    if not spares_only and section != "DONE":
        fail(f"{path}: ends before END DESIGN")
    if layout.dbu is None or not layout.rows:
        fail(f"{path}: no UNITS or ROW statements")
    progress(f"read {lines} lines of {path} in {time.time() - start:.1f} s")
    return layout


# mix settings
def parse_mix(words):
    if len(words) % 3:
        raise SystemExit("check_spares: SPARE_CELLS must hold triplets of kind, master and count")
    return [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]


# faults for the self-test
def damage(layout, name, masters, mix):
    groups = sorted({match.group(1) for match in map(SPARE_NAME.match, layout.components) if match})
    if not groups:
        raise SystemExit("check_spares: no spare group to damage")
    group = f"spare_{groups[len(groups) // 2]}"
    gates = [(kind, master, count) for kind, master, count in mix
             if masters[master].inputs() and not masters[master].clock_input()]
    kind, master, count = gates[0]

    def is_input(item):
        component = layout.components.get(item[0])
        master = masters.get(component[0]) if component else None
        return master is not None and master.pins.get(item[1], ("",))[0] == "INPUT"

    def disconnect(instance, pin=None):
        for connections in layout.nets.values():
            connections[:] = [item for item in connections
                              if item[0] != instance or (pin is not None and item[1] != pin)]

    if name == "removed":
        victim = f"{group}_{kind}_{count - 1}"
        del layout.components[victim]
        disconnect(victim)
    elif name == "resized":
        victim = f"{group}_{kind}_0"
        family = master.split("x")[0] + "x"
        other = sorted(m for m in masters if m.startswith(family) and m != master
                       and m.endswith(master[master.rindex("_"):]))[0]
        layout.components[victim][0] = other
        victim += f" to {other}"
    elif name == "moved":
        victim = f"{group}_{kind}_0"
        layout.components[victim][2] += round(1.08 * layout.dbu)
    elif name == "group_moved":
        victim = f"{group}_*"
        for member in layout.components:
            if member.startswith(group + "_"):
                layout.components[member][2] += round(10.8 * layout.dbu)
    elif name == "kind_missing":
        missing = gates[-1][0]
        victim = f"{group}_{missing}_*"
        for index in range(gates[-1][2]):
            del layout.components[f"{group}_{missing}_{index}"]
            disconnect(f"{group}_{missing}_{index}")
    elif name == "untied":
        victim = f"{group}_{kind}_0"
        pin = masters[master].inputs()[0]
        disconnect(victim, pin)
        functional = next(net for net, items in layout.nets.items()
                          if not net.startswith("spare_") and len(items) > 2)
        layout.nets[functional].append((victim, pin))
        victim += f" {pin} to {plain(functional)}"
    elif name == "output_loaded":
        victim = f"{group}_{kind}_0"
        pin = masters[master].outputs()[0]
        disconnect(victim, pin)
        functional, load = next((net, item) for net, items in layout.nets.items()
                                if not net.startswith("spare_") and len(items) > 2
                                for item in items if is_input(item))
        layout.nets[functional].remove(load)
        layout.nets[f"{victim}_damage"] = [(victim, pin), load]
        victim += f" {pin} now drives {plain(load[0])} {load[1]}"
    elif name == "clock_open":
        flops = [(kind, master) for kind, master, count in mix if masters[master].clock_input()]
        victim = f"{group}_{flops[0][0]}_0"
        disconnect(victim, masters[flops[0][1]].clock_input())
    progress(f"damage {name}: {plain(victim)}")


def macro_boxes(layout, masters):
    """Return the outline of every macro in the layout, in DEF units."""
    macros = []
    for name, (master_name, status, x, y, orient) in layout.components.items():
        master = masters.get(master_name)
        if master is not None and master.kind == "BLOCK":
            width, height = round(master.width * layout.dbu), round(master.height * layout.dbu)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
    return macros


def unit_registers(layout, masters):
    """Return the centres of each unit's registers, spares left out, and a count of the others by prefix."""
    dbu = layout.dbu
    registers = {unit: [] for unit in UNITS}
    others = {}
    for name, (master_name, status, x, y, orient) in layout.components.items():
        if not master_name.startswith("SDFH") or SPARE_NAME.match(name):
            continue
        master = masters.get(master_name)
        centre = (x + master.width * dbu / 2, y + master.height * dbu / 2) if master else (x, y)
        text = plain(name)
        unit = next((unit for unit in UNITS if text.startswith(unit + ".") or text.startswith(unit + "$")), None)
        if unit is None:
            prefix = re.split(r"[.$]", text)[0]
            others[prefix] = others.get(prefix, 0) + 1
        else:
            registers[unit].append(centre)
    return registers, others


def judge_units(registers, centres, places, dbu, least):
    """Count the groups in each unit's register region and measure the reach to each kind.

    Return the table rows and the faults: a unit without registers, or with
    fewer than the least number of group centres inside the bounding box of
    its registers."""
    rows = []
    problems = []
    worst = {kind: 0.0 for kind in places}
    for unit in UNITS:
        points = numpy.array(registers[unit])
        if len(points) == 0:
            problems.append(f"{unit} has no registers")
            rows.append((unit, 0, 0, ["-"] * len(places)))
            continue
        low_corner, high_corner = points.min(axis=0), points.max(axis=0)
        inside = int(numpy.sum(numpy.all((centres >= low_corner) & (centres <= high_corner), axis=1))) \
            if len(centres) else 0
        if inside < least:
            problems.append(f"{unit} has {inside} spare groups inside the bounding box of its "
                            f"{len(points)} registers, fewer than {least}")
        reach = []
        for kind, spots in places.items():
            spares = numpy.array(spots)
            if len(spares) == 0:
                problems.append(f"no spare of kind {kind} in the layout")
                reach.append("-")
                continue
            distance = (numpy.abs(points[:, None, 0] - spares[None, :, 0])
                        + numpy.abs(points[:, None, 1] - spares[None, :, 1])).min(axis=1).max() / dbu
            worst[kind] = max(worst[kind], distance)
            reach.append(f"{distance:.1f}")
        rows.append((unit, len(points), inside, reach))
    rows.append(("worst", sum(row[1] for row in rows), min(row[2] for row in rows),
                 [f"{worst[kind]:.1f}" for kind in places]))
    return rows, problems


def macro_faults(boxes, macros, halo):
    """Return a fault for each group whose box reaches a macro or its halo."""
    return [f"spare_{group} reaches a macro or its halo" for group, box in sorted(boxes.items())
            if any(box[2] > macro[0] - halo and box[0] < macro[2] + halo
                   and box[3] > macro[1] - halo and box[1] < macro[3] + halo for macro in macros)]


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", help="DEF of the spare stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="SPARE_CELLS")
    parser.add_argument("--tie", required=True, help="SPARE_TIE")
    parser.add_argument("--placed", required=True, help="placed DEF that the spare stage read")
    parser.add_argument("--pitch", required=True, help="SPARE_PITCH")
    parser.add_argument("--reach", required=True, help="SPARE_REACH_X and SPARE_REACH_Y")
    parser.add_argument("--halo", type=float, required=True, help="MACRO_HALO")
    parser.add_argument("--unit-groups", type=int, required=True, help="SPARE_UNIT_GROUPS")
    parser.add_argument("--margin", type=float, required=True, help="SPARE_MARGIN")
    parser.add_argument("--stage", choices=("placed", "final"), default="final")
    parser.add_argument("--damage", choices=DAMAGES)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="an ECO's list of the spares it uses, one name and reason a line")
    args = parser.parse_args()
    used = {}
    if args.used:
        try:
            with open(args.used) as listing:
                for line in listing:
                    if line.strip():
                        name, _, reason = line.rstrip("\n").partition("\t")
                        used[name] = reason or "no reason given"
        except OSError as error:
            fail(f"cannot read {args.used}: {error.strerror}")
    started = time.time()

    # read the settings and views
    mix = parse_mix(args.cells.split())
    reach_x, reach_y = map(float, args.reach.split())
    masters, site_height = read_lef(args.lef)
    for kind, master, count in mix + [("tie", args.tie, 1)]:
        if master not in masters:
            fail(f"master {master} of kind {kind} is in no LEF given")
    progress(f"{len(masters)} masters from {len(args.lef)} LEF files")
    if faults:
        return finish(args, [], started)

    # read the layouts
    try:
        layout = read_def(args.layout)
        reference = read_def(args.reference, spares_only=True) if args.reference else None
        placed = read_def(args.placed)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
        return finish(args, [], started)
    if faults:
        return finish(args, [], started)
    if args.damage:
        damage(layout, args.damage, masters, mix)
    dbu = layout.dbu
    report = []

    # index the connections
    pin_net = {}
    for net, connections in layout.nets.items():
        for item in connections:
            pin_net[item] = net

    def master_of(instance):
        component = layout.components.get(instance)
        return masters.get(component[0]) if component else None

    def is_load(item):
        if item[0] == "PIN":
            return layout.ports.get(item[1]) == "OUTPUT"
        master = master_of(item[0])
        return master is not None and master.pins.get(item[1], ("",))[0] == "INPUT"

    def driver(net):
        found = []
        for item in layout.nets.get(net, []):
            if item[0] == "PIN":
                if layout.ports.get(item[1]) == "INPUT":
                    found.append(item)
                continue
            master = master_of(item[0])
            if master is not None and master.pins.get(item[1], ("",))[0] == "OUTPUT":
                found.append(item)
        return found

    def single_input(master):
        inputs = master.inputs()
        return inputs[0] if len(inputs) == 1 and len(master.outputs()) == 1 else None

    def trace_back(net, through_gates):
        path = []
        for _ in range(64):
            drivers = driver(net)
            if len(drivers) != 1:
                return None, path, f"{plain(net)} has {len(drivers)} drivers"
            item = drivers[0]
            if item[0] == "PIN":
                return item, path, ""
            master = master_of(item[0])
            follow = single_input(master)
            if follow is None and through_gates:
                follow = master.clock_input() if item[1] != "QN" else None
            if follow is None:
                return item, path, ""
            path.append(item[0])
            net = pin_net.get((item[0], follow))
            if net is None:
                return None, path, f"{plain(item[0])} {follow} is open"
        return None, path, "path longer than 64 cells"

    def is_scan_flop(instance):
        master = master_of(instance)
        return master is not None and "SI" in master.pins and "SE" in master.pins

    def scan_loads(net, depth=0):
        bad = []
        reached = 0
        for item in layout.nets.get(net, []):
            if not is_load(item):
                continue
            if item[0] == "PIN":
                if item[1].startswith("scan_out["):
                    reached += 1
                else:
                    bad.append(f"port {item[1]}")
                continue
            if item[1] == "SI" and is_scan_flop(item[0]):
                reached += 1
                continue
            master = master_of(item[0])
            output = pin_net.get((item[0], master.outputs()[0])) if single_input(master) else None
            if output is None or depth > 32:
                bad.append(f"{plain(item[0])} {item[1]}")
                continue
            more_reached, more_bad = scan_loads(output, depth + 1)
            reached += more_reached
            bad += more_bad
        return reached, bad

    # gather the groups
    groups = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} is named like a spare but is no member of a group")
            continue
        kind = "tie" if match.group(2) else match.group(3)
        groups.setdefault(match.group(1), []).append((name, kind, match.group(4), component))
    progress(f"{len(groups)} spare groups, {sum(map(len, groups.values()))} spare cells")
    report.append(f"layout {args.layout}, stage {args.stage}")
    report.append(f"{len(groups)} groups, {sum(map(len, groups.values()))} spare cells")
    members = {name for group in groups.values() for name, *_ in group}
    for name in sorted(used):
        if name not in members:
            fail(f"{name} is listed as used and is no spare")
    if args.used:
        report.append(f"{len(used)} spares used by the ECO ({args.used}), the others checked as placed")

    # check the count of each kind
    expected = {kind: (master, count) for kind, master, count in mix}
    per_group = sum(count for _, _, count in mix) + 1
    for group in sorted(groups):
        found = {}
        for name, kind, index, component in groups[group]:
            if kind == "tie":
                if component[0] != args.tie:
                    fail(f"{name} is {component[0]}, not {args.tie}")
                found["tie"] = found.get("tie", 0) + 1
                continue
            if kind not in expected:
                fail(f"{name} is of kind {kind}, which the mix does not list")
                continue
            if int(index) >= expected[kind][1]:
                fail(f"{name} is beyond the {expected[kind][1]} of its kind")
            if component[0] != expected[kind][0]:
                fail(f"{name} is {component[0]}, the mix gives {expected[kind][0]}")
            found[kind] = found.get(kind, 0) + 1
        for kind, (master, count) in list(expected.items()) + [("tie", (args.tie, 1))]:
            if found.get(kind, 0) != count:
                fail(f"spare_{group} holds {found.get(kind, 0)} of kind {kind}, the mix gives {count}")
    total = sum(map(len, groups.values()))
    if total != per_group * len(groups):
        fail(f"{total} spare cells in {len(groups)} groups, the mix gives {per_group} a group")
    progress(f"counts checked against a mix of {per_group} cells a group")

    # check the sites of the rule
    # The sites are computed again from the placed layout that the spare
    # stage read, so a group that is missing, extra or off its site is found.
    import spare_sites
    settings = spare_sites.Settings(args.pitch, args.reach, args.halo, args.unit_groups, args.margin)
    try:
        points, origins = spare_sites.place_sites(placed, masters, site_height, settings, progress)
    except spare_sites.RuleError as error:
        fail(f"the rule gives no sites on {args.placed}: {error}")
        points, origins = [], []
    macros = macro_boxes(layout, masters)
    halo = round(args.halo * dbu)
    span_x, span_y = round(reach_x * dbu), round(reach_y * dbu)
    progress(f"{len(points)} sites from the rule on {args.placed}, {len(macros)} macros")
    for index, point in enumerate(points):
        if f"{index:02d}" not in groups:
            fail(f"spare_{index:02d} is missing at its site ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) um")
    boxes = {}
    for group, members in groups.items():
        box = [None] * 4
        for name, kind, index, (master_name, status, x, y, orient) in members:
            master = masters.get(master_name)
            width = round(master.width * dbu) if master else 0
            height = round(master.height * dbu) if master else 0
            box = [min(v for v in (box[0], x) if v is not None), min(v for v in (box[1], y) if v is not None),
                   max(v for v in (box[2], x + width) if v is not None),
                   max(v for v in (box[3], y + height) if v is not None)]
        boxes[group] = box
        number = int(group)
        if number >= len(points):
            fail(f"spare_{group} has no site ({len(points)} sites)")
            continue
        point_x, point_y = points[number]
        off_x = max(box[0] - point_x, point_x - box[2], 0)
        off_y = max(box[1] - point_y, point_y - box[3], 0)
        if off_x > span_x or off_y > span_y:
            fail(f"spare_{group} lies {off_x / dbu:.2f}, {off_y / dbu:.2f} um off its site")
    for message in macro_faults(boxes, macros, halo):
        fail(message)

    # check placement status and the reference
    for members in groups.values():
        for name, kind, index, component in members:
            if component[1] != "FIXED":
                fail(f"{name} is {component[1]}, not FIXED")
    if reference is not None:
        spares = {name: component for name, component in reference.components.items()
                  if SPARE_NAME.match(name)}
        if not spares:
            fail(f"the reference {args.reference} holds no spare cells")
        for name, (master, status, x, y, orient) in sorted(spares.items()):
            component = layout.components.get(name)
            if component is None:
                fail(f"{name} is missing against the reference")
                continue
            if component[0] != master:
                fail(f"{name} is {component[0]}, the reference has {master}")
            if component[2:] != [x, y, orient]:
                fail(f"{name} is at ({component[2] / dbu:.3f}, {component[3] / dbu:.3f}) {component[4]}, "
                     f"the reference has ({x / dbu:.3f}, {y / dbu:.3f}) {orient}")
        for members in groups.values():
            for name, *_ in members:
                if name not in spares:
                    fail(f"{name} is not in the reference")
        progress(f"compared with {len(spares)} spare cells of the reference")
        report.append(f"reference {args.reference}, {len(spares)} spare cells")

    # check the ties and the open outputs
    domains = {}
    for group in sorted(groups):
        low = f"spare_{group}_low"
        tie = f"spare_{group}_tie"
        members = {name for name, *_ in groups[group]}
        drivers = driver(low) if low in layout.nets else []
        if low not in layout.nets:
            fail(f"net {low} is missing")
        elif [item[0] for item in drivers] != [tie]:
            fail(f"{low} is driven by {', '.join(plain(item[0]) for item in drivers) or 'nothing'}, not {tie}")
        for item in layout.nets.get(low, []):
            if is_load(item) and item[0] not in members:
                fail(f"{low} also feeds {plain(item[0])} {item[1]}")
        for name, kind, index, component in groups[group]:
            master = masters.get(component[0])
            if master is None:
                fail(f"{name} has master {component[0]}, which no LEF holds")
                continue
            flop = master.clock_input() is not None

            # A used spare must be off its tie net and drive a load
            if name in used:
                for pin in master.inputs():
                    net = pin_net.get((name, pin))
                    if net is None or net == low:
                        fail(f"{name} is listed as used, but its {pin} is on {plain(net) if net else 'no net'}")
                for pin in master.outputs():
                    net = pin_net.get((name, pin))
                    loads = [item for item in layout.nets.get(net, []) if is_load(item)] if net else []
                    if not loads:
                        fail(f"{name} is listed as used, but its {pin} drives nothing")
                    else:
                        report.append(f"used {name} {pin} drives {plain(net)} ({len(loads)} loads), {used[name]}")
                continue
            for pin in master.inputs():
                net = pin_net.get((name, pin))
                if flop and pin in ("CLK", "SE", "SI"):
                    continue
                if net != low:
                    fail(f"{name} {pin} is on {plain(net) if net else 'no net'}, not {low}")
            for pin in master.outputs():
                net = pin_net.get((name, pin))
                if name == tie or net is None:
                    continue
                loads = [item for item in layout.nets[net] if is_load(item)]
                if flop and pin == "QN":
                    continue
                if loads:
                    fail(f"{name} {pin} drives {len(loads)} loads on {plain(net)}, "
                         f"first {plain(loads[0][0])} {loads[0][1]}")
            if not flop:
                continue

            # check the clock, enable and chain of each flop
            net = pin_net.get((name, "CLK"))
            source, path, problem = trace_back(net, True) if net else (None, [], "open")
            if source is None or source[0] != "PIN" or source[1] not in ("clk", "pclk"):
                fail(f"{name} CLK does not reach clk or pclk: {problem or plain(source[0]) + ' ' + source[1]}")
            else:
                domains.setdefault(group, set()).add(source[1])
            net = pin_net.get((name, "SE"))
            source, path, problem = trace_back(net, False) if net else (None, [], "open")
            if source is None or source != ("PIN", "scan_en"):
                fail(f"{name} SE does not reach scan_en: {problem or plain(source[0]) + ' ' + source[1]}")
            net = pin_net.get((name, "SI"))
            if net is None or not driver(net):
                if args.stage == "final":
                    fail(f"{name} SI is open")
            else:
                source, path, problem = trace_back(net, False)
                if source is None or not (source[0] == "PIN" and source[1].startswith("scan_in[")
                                          or source[1] == "QN" and is_scan_flop(source[0])):
                    fail(f"{name} SI is not driven by a scan flop or a scan input: "
                         f"{problem or plain(source[0]) + ' ' + source[1]}")
            net = pin_net.get((name, "QN"))
            reached, bad = scan_loads(net) if net else (0, [])
            for load in bad:
                fail(f"{name} QN reaches {load}, which is no scan input")
            if reached == 0 and args.stage == "final":
                fail(f"{name} QN reaches no scan input")
    progress("ties, open outputs, clocks, scan enables and chains checked")

    # sum up each group
    report.append("")
    report.append(f"{'group':<10} {'x um':>8} {'y um':>8} {'cells':>6}  {'flop clock':<10}  site for")
    for group in sorted(groups):
        box = boxes[group]
        origin = origins[int(group)] if int(group) < len(points) else "-"
        report.append(f"spare_{group:<4} {(box[0] + box[2]) / 2 / dbu:8.2f} {(box[1] + box[3]) / 2 / dbu:8.2f} "
                      f"{len(groups[group]):6d}  {' '.join(sorted(domains.get(group, ()))) or '-':<10}  {origin}")

    # measure the reach of each unit
    kinds = [kind for kind, _, _ in mix]
    places = {kind: [] for kind in kinds}
    for members in groups.values():
        for name, kind, index, (master_name, status, x, y, orient) in members:
            if kind in places and name not in used:
                master = masters[master_name]
                places[kind].append((x + master.width * dbu / 2, y + master.height * dbu / 2))
    registers, others = unit_registers(layout, masters)
    centres = numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2] for box in boxes.values()] or
                          numpy.zeros((0, 2)))
    table, problems = judge_units(registers, centres, places, dbu, args.unit_groups)
    for message in problems:
        fail(message)

    # print the table
    width = max(len(row[0]) for row in table)
    lines = ["", "Largest Manhattan distance (um) from a register of the unit to the nearest spare of each kind:",
             f"{'unit':<{width}} {'regs':>5} {'groups':>6} " + " ".join(f"{kind:>6}" for kind in kinds)]
    for unit, count, inside, reach in table:
        lines.append(f"{unit:<{width}} {count:5d} {inside:6d} " + " ".join(f"{value:>6}" for value in reach))
    if others:
        lines.append("registers outside the units: " + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))
    print("\n".join(lines), flush=True)
    report += lines
    return finish(args, report, started)


def finish(args, report, started):
    report = list(report)
    report.append("")
    report += [f"FAIL {message}" for message in faults]
    if faults:
        summary = f"check_spares: {len(faults)} faults"
    else:
        summary = "check_spares: pass, every group matches the mix, its ties, its clocks and its chains"
    report.append(summary)
    try:
        with open(args.report, "w") as out:
            out.write("\n".join(report) + "\n")
    except OSError as error:
        fail(f"cannot write {args.report}: {error.strerror}")
        summary = f"check_spares: {len(faults)} faults"
    print(f"{summary} ({time.time() - started:.0f} s)", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

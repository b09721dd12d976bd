#!/usr/bin/env python3
# Spare rule self-test

import argparse
import copy
import os
import random
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402
import spare_sites  # noqa: E402


def moved(layout, move):
    """Return a copy of the layout with every placed standard cell moved; macros and fixed cells stay."""
    other = copy.copy(layout)
    other.components = {}
    for name, component in layout.components.items():
        if component[1] == "PLACED":
            component = list(component)
            component[2], component[3] = move(name, component)
        other.components[name] = component
    return other


def shifted(layout, dx, dy):
    step_x, step_y = round(dx * layout.dbu), round(dy * layout.dbu)
    return moved(layout, lambda name, component: (component[2] + step_x, component[3] + step_y))


def mirrored(layout, masters, core):
    def move(name, component):
        width = round(masters[component[0]].width * layout.dbu)
        return core[0] + core[2] - component[2] - width, component[3]
    return moved(layout, move)


def jittered(layout, spread, seed):
    generator = random.Random(seed)
    step = round(spread * layout.dbu)
    return moved(layout, lambda name, component: (component[2] + generator.randint(-step, step),
                                                  component[3] + generator.randint(-step, step)))


def old_grid(layout, core, pitch, origin, reach, halo, macros):
    """Return the points of a fixed grid, dropped where a group would leave the core or reach a macro."""
    dbu = layout.dbu
    step_x, step_y = round(pitch[0] * dbu), round(pitch[1] * dbu)
    span_x, span_y = round(reach[0] * dbu), round(reach[1] * dbu)
    halo = round(halo * dbu)
    points = []
    y = core[1] + round(origin[1] * dbu)
    while y + span_y <= core[3]:
        x = core[0] + round(origin[0] * dbu)
        while x + span_x <= core[2]:
            if x - span_x >= core[0] and y - span_y >= core[1] and not any(
                    x + span_x > box[0] - halo and x - span_x < box[2] + halo
                    and y + span_y > box[1] - halo and y - span_y < box[3] + halo for box in macros):
                points.append((x, y))
            x += step_x
        y += step_y
    return points


def group_box(site, rows, row_height):
    """Return the box of a group as the spare stage lays it out: two rows centred on the site."""
    x, y = site
    lefts = [x - width // 2 for width in rows]
    return [min(lefts), y, max(left + width for left, width in zip(lefts, rows)), y + 2 * row_height]


def judge(layout, masters, sites, rows, settings, row_height, core):
    """Apply the spare check's region, reach and macro rules to groups laid out at the sites."""
    dbu = layout.dbu
    boxes = {f"{index:02d}": group_box(site, rows, row_height) for index, site in enumerate(sites)}
    problems = check_spares.macro_faults(boxes, check_spares.macro_boxes(layout, masters),
                                         round(settings.halo * dbu))
    for group, box in boxes.items():
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"spare_{group} leaves the core")
    for first, box in boxes.items():
        for second, other in boxes.items():
            if first < second and box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                problems.append(f"spare_{first} overlaps spare_{second}")
    centres = numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2] for box in boxes.values()] or
                          numpy.zeros((0, 2)))
    registers, _ = check_spares.unit_registers(layout, masters)
    table, unit_problems = check_spares.judge_units(registers, centres, {"group": centres.tolist()}, dbu,
                                                    settings.unit_groups)
    return table, problems + unit_problems


def main():
    parser = argparse.ArgumentParser(description="Hold the spare rule to the spare check on moved placements.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF, before the spare stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="SPARE_CELLS")
    parser.add_argument("--tie", required=True, help="SPARE_TIE")
    parser.add_argument("--pitch", required=True, help="SPARE_PITCH")
    parser.add_argument("--reach", required=True, help="SPARE_REACH_X and SPARE_REACH_Y")
    parser.add_argument("--halo", type=float, required=True, help="MACRO_HALO")
    parser.add_argument("--unit-groups", type=int, required=True, help="SPARE_UNIT_GROUPS")
    parser.add_argument("--margin", type=float, required=True, help="SPARE_MARGIN")
    parser.add_argument("--old-grid", default="21.6 24.3 22.14 12.96",
                        help="pitch and origin of release 1.1's grid, which must fail on a moved placement")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()

    def progress(message):
        print(f"spare_rule_test: {message}", flush=True)

    # read the layout and the group's shape
    masters, site_height = check_spares.read_lef(args.lef)
    layout = check_spares.read_def(args.layout)
    if check_spares.faults:
        return 1
    settings = spare_sites.Settings(args.pitch, args.reach, args.halo, args.unit_groups, args.margin)
    dbu = layout.dbu
    row_height = round(site_height * dbu)
    core = spare_sites.core_box(layout, site_height)
    members = [args.tie] + [master for kind, master, count in check_spares.parse_mix(args.cells.split())
                            for _ in range(count)]
    widths = [round(masters[master].width * dbu) for master in members]
    half = (len(widths) + 1) // 2
    rows = [sum(widths[:half]), sum(widths[half:])]

    # list the placements
    cases = [("as placed", layout)]
    for distance in (0.54, 1.08):
        for dx, dy, label in ((distance, 0, "east"), (-distance, 0, "west"), (0, distance, "north"),
                              (0, -distance, "south")):
            cases.append((f"{distance:.2f} um {label}", shifted(layout, dx, dy)))
    cases.append(("mirrored east to west", mirrored(layout, masters, core)))
    for seed in (1, 2):
        cases.append((f"scattered 2.16 um, seed {seed}", jittered(layout, 2.16, seed)))

    # run the rule and release 1.1's grid on each placement
    # The grid keeps its origin, so it stands for a rule fitted to one
    # placement. It must fail on at least one placement, or the cases
    # cannot tell a bad rule.
    pitch_x, pitch_y, origin_x, origin_y = map(float, args.old_grid.split())
    macros = check_spares.macro_boxes(layout, masters)
    report = [f"placed layout {args.layout}", f"rule: pitch {args.pitch} um, {args.unit_groups} groups a unit, "
              f"margin {args.margin} um; grid: {pitch_x} x {pitch_y} um from {origin_x} x {origin_y} um", ""]
    header = f"{'placement':<36} {'sites':>5} {'units':>5} {'least':>5} {'reach um':>8}  verdict"
    progress(header)
    report.append(header)
    missed = 0
    grid_failures = 0
    for name, case in cases:
        try:
            sites, origins = spare_sites.place_sites(case, masters, site_height, settings)
        except spare_sites.RuleError as error:
            sites, origins, problems, table = [], [], [f"the rule gives no sites: {error}"], None
        else:
            table, problems = judge(case, masters, sites, rows, settings, row_height, core)
        missed += bool(problems)
        for problem in problems[1:]:
            report.append(f"  rule: FAIL {problem}")
        units = sum(origin != "fill" for origin in origins)
        least, reach = (table[-1][2], table[-1][3][0]) if table else ("-", "-")
        line = f"{name + ', rule':<36} {len(sites):5d} {units:5d} {least:>5} {reach:>8}  " + \
            ("pass" if not problems else f"FAIL {problems[0]}")
        progress(line)
        report.append(line)

        points = old_grid(case, core, (pitch_x, pitch_y), (origin_x, origin_y), settings.reach, settings.halo, macros)
        table, problems = judge(case, masters, points, rows, settings, row_height, core)
        grid_failures += bool(problems)
        line = f"{name + ', grid':<36} {len(points):5d} {'-':>5} {table[-1][2]:5d} {table[-1][3][0]:>8}  " + \
            ("pass" if not problems else f"FAIL {problems[0]}")
        progress(line)
        report.append(line)

    # count the grid origins that fail on the placement as placed
    tried = 0
    failed = 0
    for shift_x in numpy.arange(0, pitch_x, 2.16):
        for shift_y in numpy.arange(0, pitch_y, 2.16):
            points = old_grid(layout, core, (pitch_x, pitch_y), (shift_x, shift_y), settings.reach, settings.halo, macros)
            tried += 1
            failed += bool(judge(layout, masters, points, rows, settings, row_height, core)[1])
    line = f"grid origins on a 2.16 um step that fail as placed: {failed} of {tried}"
    progress(line)
    report += ["", line]

    if missed or not grid_failures:
        summary = (f"spare_rule_test: FAIL, the rule breaks the spare check on {missed} placements, "
                   f"the fixed grid on {grid_failures}")
    else:
        summary = (f"spare_rule_test: pass, the rule meets the spare check on all {len(cases)} placements, "
                   f"and the fixed grid fails on {grid_failures}")
    report += ["", summary]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"{summary} ({time.time() - started:.0f} s)", flush=True)
    return 1 if missed or not grid_failures else 0


if __name__ == "__main__":
    sys.exit(main())

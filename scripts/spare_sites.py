#!/usr/bin/env python3
# Spare group sites

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402


class RuleError(Exception):
    pass


class Settings:
    def __init__(self, pitch, reach, halo, unit_groups, margin):
        self.pitch = tuple(map(float, pitch.split()))
        self.reach = tuple(map(float, reach.split()))
        self.halo = float(halo)
        self.unit_groups = int(unit_groups)
        self.margin = float(margin)


def core_box(layout, site_height):
    """Return the core as the rows span it, in DEF units."""
    row_height = round(site_height * layout.dbu)
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[0] + row[2] * row[3] for row in layout.rows), max(row[1] for row in layout.rows) + row_height)


class Sites:
    """Sites of the groups placed so far, and the test of a free site."""

    def __init__(self, layout, masters, site_height, settings):
        dbu = layout.dbu
        self.dbu = dbu
        self.core = core_box(layout, site_height)
        self.row = round(site_height * dbu)
        # Try a site every ten placement sites (0.54 um) and every row,
        # because the legalizer takes a group's cells to sites and rows anyway.
        self.step = round(0.54 * dbu)
        self.span = (round(settings.reach[0] * dbu), round(settings.reach[1] * dbu))
        halo = round(settings.halo * dbu)
        self.blocked = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                        for box in check_spares.macro_boxes(layout, masters)]
        self.sites = []
        self.origins = []

    def centres(self):
        """Return the centre of each group: its site, one row up."""
        if not self.sites:
            return numpy.zeros((0, 2))
        return numpy.array(self.sites, dtype=float) + [0, self.row]

    def free(self, xs, ys):
        span_x, span_y = self.span
        low_x, low_y, high_x, high_y = self.core
        clear = (xs - span_x >= low_x) & (xs + span_x <= high_x) & (ys - span_y >= low_y) & (ys + span_y <= high_y)
        for box in self.blocked:
            clear &= ~((xs + span_x > box[0]) & (xs - span_x < box[2]) & (ys + span_y > box[1]) & (ys - span_y < box[3]))
        for x, y in self.sites:
            clear &= ~((numpy.abs(xs - x) < 2 * span_x) & (numpy.abs(ys - y) < 2 * span_y))
        return clear

    def nearest(self, target, region):
        """Return the free site nearest the target whose group centre lies in the region, or None."""
        low_x, low_y, high_x, high_y = self.core
        x0, y0, x1, y1 = region
        columns = numpy.arange(low_x + -(-(x0 - low_x) // self.step) * self.step, x1 + 1, self.step)
        rows = numpy.arange(low_y + -(-(y0 - self.row - low_y) // self.row) * self.row, y1 - self.row + 1, self.row)
        if len(columns) == 0 or len(rows) == 0:
            return None
        xs, ys = (grid.ravel() for grid in numpy.meshgrid(columns, rows))
        clear = self.free(xs, ys)
        if not clear.any():
            return None
        xs, ys = xs[clear], ys[clear]
        distance = numpy.abs(xs - target[0]) + numpy.abs(ys + self.row - target[1])
        best = numpy.lexsort((xs, ys, distance))[0]
        return int(xs[best]), int(ys[best])

    def add(self, site, origin):
        self.sites.append(site)
        self.origins.append(origin)


def unit_anchors(centres, count):
    """Split a unit's registers into parts along its longer side and return the median of each part."""
    span = centres.max(axis=0) - centres.min(axis=0)
    axis = 0 if span[0] >= span[1] else 1
    ordered = centres[numpy.argsort(centres[:, axis], kind="stable")]
    return [numpy.median(part, axis=0) for part in numpy.array_split(ordered, count)]


def place_sites(layout, masters, site_height, settings, log=None):
    """Return the sites (x, y in DEF units, the group's lower edge at its centre) and the origin of each."""
    dbu = layout.dbu
    sites = Sites(layout, masters, site_height, settings)
    margin = round(settings.margin * dbu)
    registers, _ = check_spares.unit_registers(layout, masters)

    # give each unit its groups, smallest region first
    regions = []
    for unit in check_spares.UNITS:
        centres = numpy.array(registers[unit])
        if len(centres) == 0:
            raise RuleError(f"{unit} has no registers")
        low, high = centres.min(axis=0), centres.max(axis=0)
        if numpy.any(high - low < 2 * margin):
            raise RuleError(f"the registers of {unit} span {(high[0] - low[0]) / dbu:.2f} x "
                            f"{(high[1] - low[1]) / dbu:.2f} um, less than twice the margin")
        regions.append(((high[0] - low[0]) * (high[1] - low[1]), unit, centres,
                        (low[0] + margin, low[1] + margin, high[0] - margin, high[1] - margin),
                        (low[0], low[1], high[0], high[1])))
    regions.sort(key=lambda item: (item[0], item[1]))
    for _, unit, centres, region, whole in regions:
        anchors = unit_anchors(centres, settings.unit_groups)
        edge_sites = []
        while True:
            held = sites.centres()
            inside = held[numpy.all((held >= region[:2]) & (held <= region[2:]), axis=1)] if len(held) else held
            if len(edge_sites):
                inside = numpy.vstack([inside.reshape(-1, 2), numpy.array(edge_sites, dtype=float) + [0, sites.row]])
            if len(inside) >= settings.unit_groups:
                break
            if len(inside):
                gaps = [numpy.abs(inside - anchor).sum(axis=1).min() for anchor in anchors]
                anchor = anchors[int(numpy.argmax(gaps))]
            else:
                anchor = anchors[0]
            # A narrow region beside a macro can hold no site inside the
            # margin, so the region's own edges are tried next.
            site = sites.nearest(anchor, region)
            if site is None:
                site = sites.nearest(anchor, whole)
                if site is not None:
                    edge_sites.append(site)
                    if log:
                        log(f"{unit}: no free site inside the margin, one at the edge of its register region")
            if site is None:
                raise RuleError(f"no free site for a group of {unit} inside its register region")
            sites.add(site, unit)
    unit_count = len(sites.sites)

    # fill every cell of the pitch that holds no group yet
    low_x, low_y, high_x, high_y = sites.core
    columns = max(1, round((high_x - low_x) / (settings.pitch[0] * dbu)))
    rows = max(1, round((high_y - low_y) / (settings.pitch[1] * dbu)))
    width, height = (high_x - low_x) / columns, (high_y - low_y) / rows
    for row in range(rows):
        for column in range(columns):
            cell = (low_x + column * width, low_y + row * height,
                    low_x + (column + 1) * width, low_y + (row + 1) * height)
            held = sites.centres()
            if len(held) and numpy.any((held[:, 0] >= cell[0]) & (held[:, 0] < cell[2])
                                       & (held[:, 1] >= cell[1]) & (held[:, 1] < cell[3])):
                continue
            site = sites.nearest(((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2),
                                 (cell[0], cell[1], cell[2] - 1, cell[3] - 1))
            if site is not None:
                sites.add(site, "fill")
    if log:
        log(f"{unit_count} groups for the units' regions, {len(sites.sites) - unit_count} to fill "
            f"{columns} x {rows} cells of {width / dbu:.2f} x {height / dbu:.2f} um")

    order = sorted(range(len(sites.sites)), key=lambda index: (sites.sites[index][1], sites.sites[index][0]))
    return [sites.sites[index] for index in order], [sites.origins[index] for index in order]


def main():
    parser = argparse.ArgumentParser(description="Give the sites of the spare groups on a placed layout.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF, before the spare stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", required=True, help="SPARE_PITCH")
    parser.add_argument("--reach", required=True, help="SPARE_REACH_X and SPARE_REACH_Y")
    parser.add_argument("--halo", type=float, required=True, help="MACRO_HALO")
    parser.add_argument("--unit-groups", type=int, required=True, help="SPARE_UNIT_GROUPS")
    parser.add_argument("--margin", type=float, required=True, help="SPARE_MARGIN")
    parser.add_argument("--out", required=True, help="list of sites")
    args = parser.parse_args()

    def log(message):
        print(f"spare_sites: {message}", flush=True)

    masters, site_height = check_spares.read_lef(args.lef)
    layout = check_spares.read_def(args.layout)
    if check_spares.faults:
        return 1
    settings = Settings(args.pitch, args.reach, args.halo, args.unit_groups, args.margin)
    try:
        sites, origins = place_sites(layout, masters, site_height, settings, log)
    except RuleError as error:
        log(f"FAIL {error}")
        return 1

    # write one site a line, in DEF units, with the unit it serves
    with open(args.out, "w") as out:
        for index, ((x, y), origin) in enumerate(zip(sites, origins)):
            out.write(f"spare_{index:02d} {x} {y} {origin}\n")
    log(f"{len(sites)} sites written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

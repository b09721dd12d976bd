#!/usr/bin/env python3
# Spare grid search
#
# Reads the placed layout (before the spare stage) and, for each pitch given,
# tries every origin on a step of site and row multiples. A grid qualifies
# when it keeps the number of groups within the bounds given and puts at least
# --cover group points inside the bounding box of every unit's registers. The
# grids are ranked by the largest Manhattan distance from any register to the
# nearest grid point, and the best are printed. The grid points are those
# that the spare stage and the spare check compute (check_spares.grid_points).

import argparse
import itertools
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Rank spare-cell grids on a placed layout.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF, before the spare stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitches", nargs="+", required=True, help="pitches as XxY in um, e.g. 27x18.9")
    parser.add_argument("--reach", default="4 1.5", help="SPARE_REACH_X and SPARE_REACH_Y")
    parser.add_argument("--halo", type=float, default=0.0, help="MACRO_HALO")
    parser.add_argument("--step", type=float, default=0.54, help="origin step in um")
    parser.add_argument("--groups", default="40 70", help="least and most groups")
    parser.add_argument("--cover", type=int, default=2, help="least group points in each unit's region")
    parser.add_argument("--best", type=int, default=10)
    args = parser.parse_args()

    masters, site_height = check_spares.read_lef(args.lef)
    layout = check_spares.read_def(args.layout)
    if not layout.rows or layout.dbu is None:
        raise SystemExit(f"spare_grid: {args.layout} has no rows or units")
    dbu = layout.dbu
    registers, _ = check_spares.unit_registers(layout, masters)
    empty = [unit for unit, centres in registers.items() if not centres]
    if empty:
        raise SystemExit(f"spare_grid: no registers in {', '.join(empty)}")
    registers = {unit: numpy.array(centres) for unit, centres in registers.items()}
    reach = tuple(map(float, args.reach.split()))
    least, most = map(int, args.groups.split())
    row_height = round(site_height * dbu)

    ranked = []
    tried = 0
    for text in args.pitches:
        pitch = tuple(map(float, text.lower().split("x")))
        steps = [numpy.arange(0, p, args.step) for p in pitch]
        for origin in itertools.product(*steps):
            tried += 1
            points = check_spares.grid_points(layout, masters, site_height, pitch, origin, reach, args.halo)
            if not least <= len(points) <= most:
                continue
            # a group stands in two rows above its point
            centres = numpy.array(points, dtype=float) + [0, row_height]
            cover = []
            worst = 0.0
            for unit, centre in registers.items():
                low, high = centre.min(axis=0), centre.max(axis=0)
                cover.append(int(numpy.sum(numpy.all((centres >= low) & (centres <= high), axis=1))))
                distance = (numpy.abs(centre[:, None, 0] - centres[None, :, 0])
                            + numpy.abs(centre[:, None, 1] - centres[None, :, 1])).min(axis=1).max()
                worst = max(worst, distance / dbu)
            if min(cover) < args.cover:
                continue
            ranked.append((worst, len(points), min(cover), pitch, origin))
    ranked.sort()
    print(f"spare_grid: {tried} grids tried, {len(ranked)} qualify "
          f"({least} to {most} groups, at least {args.cover} in every unit's region)")
    print(f"{'pitch um':>12} {'origin um':>14} {'groups':>6} {'cover':>5} {'worst um':>8}")
    for worst, count, cover, pitch, origin in ranked[:args.best]:
        print(f"{pitch[0]:>5.2f} x {pitch[1]:<5.2f} {origin[0]:>6.2f} x {origin[1]:<6.2f} {count:6d} {cover:5d} {worst:8.1f}")
    if not ranked:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

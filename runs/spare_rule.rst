Spare rule: groups placed from the placement
============================================

Release 1.1 placed its spare groups on a fixed grid of 21.6 x 24.3 um from
an origin of 22.14 x 12.96 um, which ``make spare-grid`` had fitted to the
placement of layout-11 (runs/layout11.rst, section Spare grid). Revision 2
of the RTL will change the placement again, and a grid fitted to one
placement can leave a unit's register region short of groups on the next.
This run replaces the grid by a rule that the spare stage computes from
the placed layout (specification, section Spare cells) and checks the rule
on the placement of revision 2 and on moved copies of it.

Cause
-----

The grid's coverage of a unit depends on where the unit's registers fall
between its points. On revision 2's placement the release 1.1 grid still
puts two groups in every region, but ``make spares-rule-selftest`` shows
how little room it has. With every standard cell moved 1.08 um south, the
core registers lose both of their groups::

    1.08 um south, grid                     64     -     0     34.1  FAIL u_core_registers has 0 spare groups inside the bounding box of its 74 registers, fewer than 2
    grid origins on a 2.16 um step that fail as placed: 114 of 120

Fix
---

The spare stage runs ``scripts/spare_sites.py`` on ``3_place.def``. Each of
the 20 units' register regions, smallest first, gets groups until two lie
1.08 um or more inside it, at the free sites nearest the medians of the two
halves of its registers. Then the core is cut into 13 x 6 cells of
25.16 x 26.91 um (pitch 25.2 x 27 um), and every cell without a group gets
one at the free site nearest its centre. The spare check computes the same
sites from the same DEF, holds every group to its site, and now asks for
two groups in each region instead of one. The pitch was chosen so that the
count stays at release 1.1's 64 groups. On revision 2's placement, 24 x 27
um gives 68 groups and 25.2 x 23.4 um gives 77.

The stage placed 16 groups for the units' regions and 48 to fill::

    spare_sites: 16 groups for the units' regions, 48 to fill 13 x 6 cells of 25.16 x 26.91 um
    spares: group 62 takes pclk, nearest the centre of its 86 flops
    spares: 1216 cells in 64 groups

Legalization moved no group centre by more than 0.30 um across or 0.27 um
up, against the margin of 1.08 um, and no cell by more than 0.9 um (the
fixed grid moved cells by up to 1.2 um).

Results
-------

The layout was built from synthesis through the final stage in this
folder. Synthesis to the spare stage took 80 s, and the tree stage to the
final stage took 3 min 14 s on four cores. ``make check-spares-placed`` and
``make check-spares`` pass, and ``make spares-selftest`` catches all eight
damaged layouts and the bad list of used spares, including a new case that
moves a whole group 10.8 um off its site::

    check_spares: 64 sites from the rule on build/flow/results/3_place.def, 7 macros
    check_spares: compared with 1216 spare cells of the reference
    check_spares: pass, every group matches the mix, its ties, its clocks and its chains (9 s)
    spares-selftest: group_moved
      caught: FAIL spare_32 lies 7.78, 0.00 um off its site

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 grid on revision 2
     - rule on revision 2
   * - groups, cells
     - 64, 1,216
     - 64, 1,216
   * - share of the cells at the spare stage (69,149), final (70,486)
     - 1.76%
     - 1.76%, 1.73%
   * - fewest groups in a unit's region
     - 2
     - 2 (lane 0 result buffer and coefficient buffer, lane 1 result buffer)
   * - largest distance to a spare of each kind
     - 33.7 um (lane 0 traceback)
     - 31.8 um (merger)
   * - placements of the self-test (as placed and 11 moved) on which the check's rules hold
     - 11 of 12
     - 12 of 12
   * - setup and hold at the spare stage
     - +45.8 ps, +4.4 ps
     - +45.8 ps, +4.4 ps

The rule's self-test ran in 32 s. Every placement gives 62 to 64
groups and at least two in every region, and the largest distance from a
register to a group centre stays between 31.1 and 32.1 um::

    as placed, rule                         64    16     2     31.7  pass
    0.54 um north, rule                     63    16     2     31.7  pass
    1.08 um south, rule                     64    16     2     31.7  pass
    mirrored east to west, rule             64    16     2     31.5  pass
    scattered 2.16 um, seed 1, rule         62    15     2     31.1  pass
    pass, the rule meets the spare check on all 12 placements, and the fixed grid fails on 1 (32 s)

With ``SPARE_UNIT_GROUPS=40``, which no region has room for, the target
fails as it must, with ``no free site for a group of u_apb_slave inside its
register region`` on every placement.

The final check's table, per unit: registers, group centres inside the
region, and the largest Manhattan distance from a register to the nearest
spare flop, inverter and spare of the farthest kind.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - groups
     - to a flop (um)
     - to an inverter (um)
     - to the farthest kind (um)
   * - lane 0 walk reader
     - 668
     - 12
     - 25.2
     - 23.5
     - 26.1
   * - lane 0 branch metric
     - 1,380
     - 13
     - 24.2
     - 23.7
     - 25.6
   * - lane 0 trellis
     - 274
     - 7
     - 22.6
     - 24.7
     - 25.3
   * - lane 0 traceback
     - 783
     - 25
     - 24.4
     - 25.6
     - 26.1
   * - lane 0 descriptor queue
     - 3,233
     - 21
     - 24.8
     - 25.4
     - 26.0
   * - lane 0 result buffer
     - 395
     - 2
     - 26.2
     - 27.1
     - 28.3
   * - lane 0 coefficient buffer
     - 289
     - 2
     - 16.7
     - 17.1
     - 19.1
   * - lane 1 walk reader
     - 668
     - 6
     - 24.3
     - 28.0
     - 29.6
   * - lane 1 branch metric
     - 1,380
     - 12
     - 24.4
     - 25.2
     - 25.8
   * - lane 1 trellis
     - 274
     - 6
     - 22.2
     - 23.7
     - 24.6
   * - lane 1 traceback
     - 783
     - 16
     - 24.6
     - 25.7
     - 26.1
   * - lane 1 descriptor queue
     - 3,233
     - 16
     - 24.6
     - 25.8
     - 26.2
   * - lane 1 result buffer
     - 395
     - 2
     - 22.2
     - 23.4
     - 24.1
   * - lane 1 coefficient buffer
     - 289
     - 4
     - 19.7
     - 21.7
     - 23.8
   * - distributor
     - 410
     - 23
     - 24.6
     - 25.2
     - 25.9
   * - merger
     - 349
     - 12
     - 29.4
     - 30.9
     - 31.8
   * - survivor memory logic
     - 144
     - 3
     - 22.4
     - 23.2
     - 23.9
   * - cost generator
     - 319
     - 3
     - 22.0
     - 25.8
     - 27.6
   * - APB slave
     - 82
     - 3
     - 10.7
     - 14.6
     - 16.4
   * - core registers
     - 74
     - 4
     - 11.3
     - 15.3
     - 17.5
   * - all units
     - 15,422
     - 2 or more in each
     - 29.4
     - 30.9
     - 31.8

The flow figures of the final stage are +58.4 ps setup and +10.1 ps hold
in the flow's timing, 0 routing violations, the trellis loop at +71.2 ps,
70,486 logic cells of 11,309.4 um2 and 54.5% of the core.

Not run or not checked
----------------------

- Sign-off was not run on this layout, so its figures are the flow's own.
- The rule was not tried on a second global placement. The moved copies
  stand in for one, and they keep every macro where the floorplan puts it.
- The self-test judges groups laid out at their sites and does not
  legalize them. Only the real spare stage, where the largest move was
  0.30 um, covers legalization.
- The rule holds only while each region, shrunk by the margin, has a free
  site. The stage then stops and names the unit, but no placement of this
  design has been seen to do so.

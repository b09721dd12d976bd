Setup and loop slack from layout-9 to layout-11
===============================================

Setup slack at SS fell from +52.3 ps on layout-9 (release 1.0) to +36.2 ps
on layout-11 (release 1.1), and the trellis loop from +57.9 to +41.9 ps,
with the same RTL (a0bbadc) and the same synthesized netlist. The loss comes
from the setup repair of the clock tree stage, which left the adder carry
chains of lane 0 in LVT on layout-11, where layout-9's repair had moved them
to SLVT. Neither the wires nor the places nor the clock arrivals of the
worst paths cost the slack. The layout-11 clock even gives 9 to 29 ps back
on every path compared below.

Cause
-----

Both layouts have the same cells at nearly the same places on every path
compared (largest move 7.1 um). The wires add 3 to 15 ps to a path of about
1 ns in either layout, and no spare cell, hold buffer or scan tail buffer
lies on any of them. What differs is the threshold flavour and drive of the
cells. Layout-11's worst setup path (lane 0, ``out_branch_11[0]`` to
``path_metric_1[20]``) has 29 SLVT cells of 32 on layout-9 and 6 on
layout-11. Its 21 cells with another master are 133.7 ps slower on
layout-11, and the path reads +133.1 ps on layout-9. Layout-9's own worst
paths are in lane 1, whose trellis got few SLVT cells on either layout, and
they read the same or
better on layout-11 (+52.3 against +81.6 ps for setup, +57.9 against
+58.8 ps for the loop).

The flavours were chosen in the tree stage. At placement both layouts hold
the same number of SLVT cells (3,279 and 3,280), and on the worst path
nearly the same cells are SLVT. After the tree stage's setup repair layout-9 holds
3,822 and layout-11 3,092, and no later stage changes either count.
Layout-9's repair started from -139.6 ps and 81 failing endpoints (the
scan-chain tail wire), and its trellis loop from -10.3 ps with 23 failing
endpoints: lane 0's path metrics were clocked 74 ps apart by the 60 ps tree
on placement wires. It sized up and swapped to SLVT until the loop stood at
+42.6 ps. Layout-11's repair started from +5.1 ps with nothing failing and
the loop at +34.0 ps. Its joint sizing pass then recovered area on the paths
that met (2,198 cells sized down against 1,462 on layout-9). It returned
SLVT cells of the lane 0 adders to LVT and sized down their registers (the
loop's start register from ``SDFHx4`` to ``SDFHx1``), so the loop ended at
+33.5 ps. The scan tail buffers and the new tree (aim 50 ps, SRAM taps from register
leaves) removed the failures that had driven layout-9's repair, so they
cost the slack indirectly. The spare cells did not: the spare stage moved
476 cells by at most 0.86 um, none of them on a path compared here.

Layout-10 fits the same pattern: -24.3 ps before the tree-stage repair,
+35.8 ps after it, and +46.2 ps at sign-off (runs/layout10.rst), between
layout-9's -139.6 / +38.5 / +52.3 and layout-11's +5.1 / +29.0 / +36.2 ps.

The mechanism (flavour and drive chosen by the tree-stage repair) is
certain from the path reports and the netlists of each stage. That it
follows the failures that the repair starts from is likely, and one
experiment on the layout-11 base supports it. With a 15 ps setup margin
for the tree stage alone (layout-11's placement and spares, every other
stage as in the flow), the repair starts from failing paths and ends with
4,137 SLVT cells. Sign-off's parasitics then give +48.9 ps setup and
+56.7 ps loop at SS, against +36.2 and +41.9 ps for layout-11 and +52.3
and +57.9 ps for layout-9, and layout-11's worst register pair reads
+66.4 ps. Which of the release 1.1 changes removed the most pressure was
not isolated.

Path figures
------------

Every figure is at SS in the functional mode, with sign-off's parasitics of
that layout: layout-9 from its slack run in the trace build (the same
+52.3 ps, +28.9 ps hold, TT and FF figures as release 1.0), layout-11 from
the release 1.1 run. Times are in ps. The clock columns are the arrival at
the launch and capture clock pins (capture less the period), and the clock
cost is launch less capture less the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - register pair
     - layout
     - slack
     - data arrival
     - launch clock
     - capture clock
     - clock cost
     - setup time
     - cell delay
     - wire delay
     - wire (um, fF)
     - SLVT cells
   * - lane 0 ``out_branch_11[0]`` to ``path_metric_1[20]``, layout-11's worst setup
     - 9
     - +133.1
     - 1150.6
     - 271.6
     - 213.3
     - 41.4
     - 24.5
     - 871.6
     - 7.3
     - 53.8, 7.63
     - 29 of 32
   * -
     - 11
     - +36.2
     - 1280.3
     - 278.4
     - 239.3
     - 12.9
     - 27.1
     - 996.9
     - 5.3
     - 52.9, 7.71
     - 6 of 32
   * - lane 1 ``out_branch_01[0]`` to ``path_metric_0[16]``, layout-9's worst setup
     - 9
     - +52.3
     - 1252.6
     - 258.3
     - 216.7
     - 19.5
     - 11.8
     - 990.9
     - 3.4
     - 38.1, 5.57
     - 12 of 36
   * -
     - 11
     - +81.6
     - 1261.2
     - 278.4
     - 239.3
     - -0.4
     - 14.0
     - 979.8
     - 3.1
     - 28.1, 3.92
     - 13 of 36
   * - lane 1 ``path_metric_0[0]`` to ``path_metric_0[17]``, layout-11's worst loop
     - 9
     - +73.1
     - 1222.1
     - 258.2
     - 216.7
     - 19.4
     - 21.6
     - 958.6
     - 5.9
     - 64.7, 9.07
     - 16 of 36
   * -
     - 11
     - +41.9
     - 1284.1
     - 279.6
     - 239.4
     - 8.8
     - 22.7
     - 1000.7
     - 4.0
     - 50.7, 7.66
     - 11 of 36
   * - lane 1 ``path_metric_1[0]`` to ``path_metric_0[16]``, layout-9's worst loop
     - 9
     - +57.9
     - 1247.0
     - 258.9
     - 216.7
     - 20.1
     - 11.8
     - 984.3
     - 3.8
     - 48.8, 6.81
     - 12 of 36
   * -
     - 11
     - +58.8
     - 1275.8
     - 281.5
     - 239.3
     - 10.8
     - 14.0
     - 990.6
     - 3.7
     - 34.7, 4.77
     - 13 of 36
   * - lane 0 ``path_metric_0[0]`` to ``path_metric_1[1]``, layout-11's second loop path
     - 9
     - +178.7
     - 1114.4
     - 273.4
     - 212.9
     - 43.6
     - 14.7
     - 826.6
     - 14.6
     - 56.1, 8.39
     - 29 of 31
   * -
     - 11
     - +43.1
     - 1283.0
     - 279.5
     - 238.5
     - 14.8
     - 16.6
     - 996.0
     - 7.4
     - 58.4, 8.37
     - 8 of 30

The launch clock passes 7 cells on layout-9 and 9 on layout-11 (one more
level above and one below the lane clock gate). The cells that differ on
layout-11's worst setup path, besides the flavours, are the first register
(``SDFHx2_ASAP7_75t_SL`` on layout-9, ``SDFHx1_ASAP7_75t_L`` on layout-11)
and five cells that each repair rebuilt (``remap*``), among them the driver
of the 25-load select net (an ``INVx5_ASAP7_75t_SL`` on layout-9, an
``AND2x4_ASAP7_75t_SL`` on layout-11). The place of each cell, the wire
length and capacitance of each net, and the stage delays are in
``out/layout9.table.txt`` and ``out/layout11.table.txt``. By unit, among
the endpoints under 200 ps in both layouts, lane 0's trellis lost a median
of 46.1 ps and the other near-critical units 10 to 38 ps.

From the reports
----------------

The same cells of layout-11's worst setup path, layout-9 and then
layout-11::

    4    3.4   35.8   66.3  337.9 v g_lane[0].u_lane.u_branch_metric.out_branch_11[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    1    0.7   15.2   25.3  685.2 v _111290_/Y (MAJx2_ASAP7_75t_SL)
    1    0.6   15.5   24.9  710.1 v _111291_/Y (MAJx2_ASAP7_75t_SL)
                                133.1   slack (MET)

    4    2.7   46.5   78.1  356.5 ^ g_lane[0].u_lane.u_branch_metric.out_branch_11[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1    0.6   14.2   30.7  769.8 v _111290_/Y (MAJx2_ASAP7_75t_L)
    1    0.8   15.3   30.8  800.7 v _111291_/Y (MAJx2_ASAP7_75t_L)
                                 36.2   slack (MET)

The flow's stage reports, setup and loop in ps (flow extraction):

=================================  ==============  ==============
stage                              layout-9        layout-11
=================================  ==============  ==============
placement                          +33.1 / +37.8   +34.9 / +46.0
tree, before repair                -139.6 / -10.3  +5.1 / +34.0
tree, after repair                 +38.5 / +42.6   +29.0 / +33.5
global route, before repair        +45.2 / +50.1   +30.8 / +36.0
final                              +47.5 / +53.1   +30.4 / +34.7
sign-off parasitics                +52.3 / +57.9   +36.2 / +41.9
=================================  ==============  ==============

The tree stage's own lines, layout-9 and then layout-11::

    timing 4_cts_unrepaired: worst setup slack -139.6 ps (-12.6% of the clk period), TNS -1532.2 ps, worst hold slack -30.1 ps
    trellis loop 4_cts_unrepaired: 878 registers, 878 endpoints, worst slack -10.3 ps, 23 failing
    timing 4_cts: worst setup slack 38.5 ps (3.5% of the clk period), TNS 0.0 ps, worst hold slack 10.1 ps
    trellis loop 4_cts: 878 registers, 878 endpoints, worst slack 42.6 ps, 0 failing

    timing 4_cts_unrepaired: worst setup slack 5.1 ps (0.5% of the clk period), TNS 0.0 ps, worst hold slack -24.5 ps
    trellis loop 4_cts_unrepaired: 878 registers, 878 endpoints, worst slack 34.0 ps, 0 failing
    timing 4_cts: worst setup slack 29.0 ps (2.6% of the clk period), TNS 0.0 ps, worst hold slack 8.0 ps
    trellis loop 4_cts: 878 registers, 878 endpoints, worst slack 33.5 ps, 0 failing

Placement differs between the two layouts as well. The clock-path limit in
the constraints is an input of the placement stage, whose first
timing-driven repair then came out 2.5 um2 apart (329.7 against
327.2 um2), and 66,704 of the 72,220 common cells sit elsewhere (median
0.97 um). The placed timing is no worse on layout-11, as the table shows.

The scripts are in ``runs/setup_loss/``. ``run_l9.sh`` and ``run_l11.sh``
time the register pairs of ``pairs.txt`` in each layout with its sign-off
parasitics (``path_timing.tcl``), ``run_tables.sh`` builds the path tables
and comparisons, and ``run_margin.sh`` is the margin experiment. They take
the checkouts, flow results and sign-off folders of the two layouts from
the variables that they name.

Not checked
-----------

- Each release 1.1 change (scan tail buffers, tree aim of 55 and 50 ps,
  SRAM taps from register leaves, hold margin 8 ps, clock-path limit) was
  not tried alone, so the share of each in the loss is unknown. The hold
  margin acts only after the setup pass, and no hold buffer lies on a path
  compared here.
- The margin experiment ran once, on layout-11's spare-stage database, with
  sign-off's slack check only (its hold reads +27.6 ps at SS and +9.9 ps
  at FF). A margin also raises the repair's target, so the experiment shows that the
  tree-stage repair recovers most of the loss on this base, not that the
  starting failures alone decide it.
- Why layout-9 gained 6.7 ps from the tree stage to global route and
  layout-11 1.8 ps was not traced. It is most of the growth from the gap
  that the tree stage leaves (9.5 ps) to the final one (17.1 ps in the
  flow).
- Layout-10 was not rebuilt, and its figures come from its run record.
- Only setup in the functional mode at SS was compared. The loop figures
  are the worst path from the loop registers to their D pins, which equal
  the loop check's figures, but the loop check itself was not run on
  layout-9.
- Layout-9 was rebuilt from commit 0451d7f. Its cell count and flow figures
  and its sign-off slack figures equal release 1.0's, but its final DEF was
  not compared byte for byte with release 1.0's, which was not at hand.
- What in the placement stage's first repair the clock-path limit changes
  was not traced.

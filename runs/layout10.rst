Layout-10: the 1.1 base with spare cells
========================================

Layout-10 is the RTL of the freeze (a0bbadc) laid out again with spare
cells in the base layers, the scan chains' ends buffered, the hold margin
set from the measured extraction gap, and the clock-path transition stated
in the constraints. It was built with ``make gds`` from the flow of this
commit in the working build folder. Sign-off ran only the checks named
below; the whole record run and the release run were not made, so layout-10
is not signed off.

Layout-10 is superseded by layout-11 (runs/layout11.rst), which changes
the spare grid and the clock tree's aim and was signed off for release 1.1.

Spare cells
-----------

The spare stage placed 57 groups of 19 cells (18 spares and the tie cell
of their inputs), 1,083 cells or 1.55% of the 69,923 placed cells. The
specification, section Spare cells, gives the mix and the grid. The
project's check passed on the final DEF against the spare stage's DEF::

    check_spares: 57 spare groups, 1083 spare cells
    check_spares: compared with 1083 spare cells of the reference
    check_spares: ties, open outputs, clocks, scan enables and chains checked
    check_spares: pass, every group matches the mix, its ties, its clocks and its chains (11 s)

Every kind is in every group, so the table below gives, for each unit, the
number of group centres inside the bounding box of its registers and the
largest distance from one of its registers to the nearest spare flop and
the nearest inverter (Manhattan, cell centre to cell centre). The other
kinds lie within 4 um of these figures.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - groups
     - to a flop (um)
     - to an inverter (um)
   * - lane 0 walk reader
     - 668
     - 15
     - 20.4
     - 22.5
   * - lane 0 branch metric
     - 1,380
     - 12
     - 79.6
     - 79.3
   * - lane 0 trellis
     - 274
     - 10
     - 21.0
     - 22.2
   * - lane 0 traceback
     - 783
     - 27
     - 29.3
     - 31.6
   * - lane 0 descriptor queue
     - 3,233
     - 28
     - 21.3
     - 22.7
   * - lane 1 walk reader
     - 668
     - 9
     - 21.5
     - 21.5
   * - lane 1 branch metric
     - 1,380
     - 13
     - 81.4
     - 83.6
   * - lane 1 trellis
     - 274
     - 8
     - 21.5
     - 21.2
   * - lane 1 traceback
     - 783
     - 18
     - 25.5
     - 24.2
   * - lane 1 descriptor queue
     - 3,233
     - 19
     - 21.4
     - 22.9
   * - distributor
     - 410
     - 32
     - 19.7
     - 21.1
   * - merger
     - 349
     - 5
     - 21.0
     - 22.4
   * - survivor memory logic
     - 144
     - 2
     - 19.8
     - 19.3
   * - cost generator
     - 319
     - 2
     - 21.1
     - 21.5
   * - APB slave
     - 82
     - 1
     - 13.6
     - 14.9

The result buffers, coefficient buffers and core registers have groups too
(``build/checks/spares.rpt``). The branch metric's figure is a miss of the
grid: its wide registers in the channels between each lane's cost SRAMs sit
up to 85 um from a spare, because the grid origin that puts a group in
every unit's region puts no grid point in the upper part of those 24 um
channels. A grid with the first origin (half a pitch in) had groups there
but none in the regions of five units. No regular grid of this pitch was
found that does both, and the choice stands open.

The groups take ``clk``, except ``spare_54`` among the APB slave's registers, which takes ``pclk``.
Sign-off's equiv, structure, placement, crossings and lvs checks passed on
the first layout with spares with no entry for them.

Clock tree stage
----------------

On layout-9 the tree stage read -139.6 ps before repair. Its worst paths
all started at ``g_lane[1].u_lane.u_branch_metric.s_scaled_01[1]``, whose
QN had 42.1 fF and a 530 ps slew: after the restitch along the tree it was
the last flop of chain 2, and the wire to the ``scan_out[2]`` port buffer
ran 134 um across the die on a net that also feeds the adder. Each chain now
ends in a buffer beside its last flop.

.. list-table::
   :header-rows: 1

   * - tree stage
     - layout-8
     - layout-9
     - layout-10
   * - setup before repair (ps)
     - +7.3
     - -139.6
     - -24.3
   * - setup cells added
     - 269
     - 1,560
     - 804
   * - setup after repair (ps)
     - 
     - +38.5
     - +35.8

On the first trial with the buffer (before the constraint change, which
changed the synthesized netlist) the stage read +7.0 ps with 345 setup
cells. On layout-10 the worst unrepaired path is an ordinary one, the lane 0
branch metric's ``m_rate_10[5]`` to ``s_scaled_10[18]`` through its adder.

Hold
----

The gap between the flow's extraction and sign-off's is in
runs/hold_gap.rst: at most 6.9 ps at FF, with a 95th percentile under
1 ps on the endpoints that the margin decides. The hold margin is now 8 ps.
The census of the final stage (``CENSUS_STAGE=6_final make pnr-script
SCRIPT=scripts/hold_census.tcl``), in buffers:

.. list-table::
   :header-rows: 1

   * - class
     - layout-9
     - layout-10
   * - scan shift
     - 58
     - 19
   * - SRAM inputs
     - 567
     - 638
   * - register to register
     - 56
     - 5
   * - ports
     - 207
     - 208
   * - padding, no endpoint served
     - 655
     - 272
   * - all
     - 1,543
     - 1,142

Flow timing of layout-10 at the final stage: setup +40.4 ps at SS, hold
+23.6 ps at SS and +10.2 ps at FF.

Clock transition
----------------

The constraints limit the clock-path transition of both clocks to 60 ps,
and the tree aims at 55 ps (runs/clock_slew.rst). Every stage from global
route on reports the worst clock pin per corner and fails over the limit.
Layout-10's final stage::

    clock slew 6_final: slow   clk     16401 pins  worst   56.3 ps  limit   60.0 ps     0 over
    clock slew 6_final: fast   clk     16401 pins  worst   47.1 ps  limit   60.0 ps     0 over
    clock slew 6_final: slow   pclk       99 pins  worst   23.3 ps  limit   60.0 ps     0 over
    clock slew 6_final: fast   pclk       99 pins  worst   14.4 ps  limit   60.0 ps     0 over

Sign-off
--------

Sign-off ran ``signoff run signoff/rdoq.toml --only
equiv,slack,clocks,electrical -j 8`` on layout-10, so its verdict is
PARTIAL and no sign-off. All four checks passed::

    PASS  equiv        6 of 6 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 952 s
    PASS  slack        36 of 36 items passed, 955 s
    PASS  clocks       16 of 16 items passed, 1764 s
    figures: period_ns=1.111 setup_slack_ns=0.04624 hold_slack_ns=0.009273

The worst slacks in its ``func`` reports, against layout-9's:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - layout-9
     - layout-10
   * - setup at SS
     - +52.3
     - +46.2
   * - setup at TT
     - +329.5
     - +341.5
   * - setup at FF
     - +387.4
     - +400.8
   * - hold at SS
     - +28.9
     - +24.5
   * - hold at FF
     - +11.9
     - +9.3

Hold at FF reads 0.9 ps below the flow's +10.2 ps, inside the measured
gap.

Not run or not met
------------------

- The whole ``make signoff`` record run and the release run on layout-10
  were not made, so none of the release 1.0 targets is shown again on this
  base. The project's checks other than ``check-spares`` were not run on it.
- The regular grid leaves the upper channels between the cost SRAMs without
  a group (see above).
- A fresh clone rebuilt the spare stage in CI, and its DEF equals this
  build's apart from the date line. The final DEF was not rebuilt from a
  fresh clone.
- The layout picture marks the groups of this layout.

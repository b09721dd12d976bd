Layout-11: the 1.1 base with spare cells
========================================

Layout-11 is the RTL of the freeze (a0bbadc) laid out again with spare
cells in the base layers, the scan chains' ends buffered, the hold margin
set from the measured extraction gap, and the clock-path transition stated
in the constraints. It differs from layout-10 (runs/layout10.rst) in the
spare grid, which layout-10 left without groups in the channels between
the cost SRAMs, and in two clock-tree changes that the new grid called for.
Its flow figures come from ``make gds`` at commit b673fb9; the record run
(below) rebuilt it in a fresh clone, and that clone's final DEF is the same
file byte for byte. The SHA-256 of that final DEF, as the release run's
sign-off report records it, is
``c4d0f37d53c709998a5640d76cf3b2bfcb0838372502c1d84d4e61ab37ed42f7``; an
ECO on release 1.1 starts only from a database with this hash.

Spare grid
----------

``make spare-grid`` (scripts/spare_grid.py) reads the placed layout and
tries five pitches of about 510 um2 a group at every origin on a 0.54 um
step. Of the grids with 40 to 70 groups and at least two group points in
the bounding box of every unit's registers, it ranks by the largest
distance from a register to a grid point. Its output on the placement of
layout-10 and layout-11 (the same placement, since the spare stage comes
after it)::

    spare_grid: 8892 grids tried, 33 qualify (40 to 70 groups, at least 2 in every unit's region)
        pitch um      origin um groups cover worst um
    21.60 x 24.30   0.54 x 12.96      64     2     26.7
    21.60 x 24.30   0.54 x 11.88      64     2     26.8
    21.60 x 24.30   0.54 x 12.42      64     2     26.9
    18.90 x 27.00   3.24 x 22.68      54     2     32.5
    18.90 x 27.00   3.78 x 22.14      54     2     32.5

The origin 0.54 um gives the same points as 22.14 um, because the column at
0.54 um is dropped at the core's edge; the flow names 22.14 x 12.96 um. The
first grid's pitch, 27 x 18.9 um, has no origin with two groups in every
region; with one, its best is 82.7 um. The choice is narrow: 0.54 um to the
right or 0.54 um higher, the survivor memory's logic or the core registers
get no group, and 0.54 um to the left the lane 0 coefficient buffer gets
one (from an evaluation of those origins on the same placement, made
outside the committed script).

Spare cells
-----------

The spare stage placed 64 groups of 19 cells (18 spares and the tie cell
of their inputs), 1,216 cells or 1.71% of the 71,231 placed cells: 40
groups in the south band, 16 in the centre gap between the macros and 4 in
each channel between a lane's cost SRAMs. The project's check passed on
the final DEF against the spare stage's DEF::

    check_spares: 64 spare groups, 1216 spare cells
    check_spares: compared with 1216 spare cells of the reference
    check_spares: ties, open outputs, clocks, scan enables and chains checked
    check_spares: pass, every group matches the mix, its ties, its clocks and its chains (9 s)

and ``make spares-selftest`` caught all seven damaged layouts on it. Every
kind is in every group, so the table gives, for each unit, the number of
group centres inside the bounding box of its registers and the largest
Manhattan distance from one of its registers to the nearest spare flop,
the nearest inverter and the nearest spare of the farthest kind (cell
centre to cell centre). The full table by kind, with each group's place
and clock, is ``build/checks/spares.rpt``.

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
     - 10
     - 20.6
     - 21.6
     - 22.2
   * - lane 0 branch metric
     - 1,380
     - 14
     - 20.8
     - 23.5
     - 25.6
   * - lane 0 trellis
     - 274
     - 7
     - 21.4
     - 21.2
     - 23.4
   * - lane 0 traceback
     - 783
     - 24
     - 20.0
     - 22.0
     - 22.8
   * - lane 0 descriptor queue
     - 3,233
     - 32
     - 21.6
     - 23.0
     - 23.9
   * - lane 0 result buffer
     - 395
     - 4
     - 20.6
     - 22.2
     - 23.1
   * - lane 0 coefficient buffer
     - 289
     - 4
     - 15.2
     - 17.8
     - 19.8
   * - lane 1 walk reader
     - 668
     - 6
     - 20.6
     - 21.7
     - 22.2
   * - lane 1 branch metric
     - 1,380
     - 12
     - 21.3
     - 22.3
     - 24.4
   * - lane 1 trellis
     - 274
     - 12
     - 21.4
     - 25.0
     - 26.8
   * - lane 1 traceback
     - 783
     - 13
     - 21.8
     - 22.6
     - 23.1
   * - lane 1 descriptor queue
     - 3,233
     - 16
     - 21.4
     - 22.6
     - 22.9
   * - lane 1 result buffer
     - 395
     - 6
     - 20.8
     - 22.0
     - 22.8
   * - lane 1 coefficient buffer
     - 289
     - 8
     - 19.6
     - 19.3
     - 20.7
   * - distributor
     - 410
     - 26
     - 20.2
     - 22.1
     - 22.8
   * - merger
     - 349
     - 8
     - 25.2
     - 23.9
     - 26.3
   * - survivor memory logic
     - 144
     - 2
     - 24.1
     - 27.8
     - 29.6
   * - cost generator
     - 319
     - 2
     - 19.8
     - 22.7
     - 22.7
   * - APB slave
     - 82
     - 2
     - 9.4
     - 11.0
     - 11.5
   * - core registers
     - 74
     - 2
     - 10.3
     - 13.5
     - 16.3
   * - all units
     - 15,422
     - 2 or more in each
     - 25.2
     - 27.8
     - 29.6

Layout-10's grid left the branch metric's registers up to 79.6 and 81.4 um
from a flop. The groups take ``clk``, except ``spare_60`` beside the APB
slave, which takes ``pclk``: no grid cell has a majority of ``pclk``
registers, so that domain takes the group nearest their centre.

Clock tree stage
----------------

Two trials on the new grid failed the stage's clock slew report at global
route, and each cause was fixed in the flow:

- The tree builder hung a buffer that drives the lane 0 clock gate, three
  tree buffers and a leaf on the root buffer. Its net counts as a leaf
  because the clock gate is a sink, so the survivor memory's SRAM clock tap
  walked up from it to the root net, and its wire from the root buffer read
  83.1 ps at SS. The tap now starts only from leaves that drive registers
  alone.
- A trunk net that feeds five tree buffers and the clock buffers of both
  lane 0 cost SRAMs then read 60.3 ps at SS. The tree builder does not see
  those buffers, which come after it. Placing them beside the tree buffer
  that they twin left the trunk alone, but the 77 um wire to the SRAM read
  68.9 ps at its pin, so they stay beside the leaf, and the tree aims at
  50 ps in place of 55.

.. list-table::
   :header-rows: 1

   * - tree stage
     - layout-9
     - layout-10
     - layout-11
   * - setup before repair (ps)
     - -139.6
     - -24.3
     - +5.1
   * - setup cells added
     - 1,560
     - 804
     - 1,443
   * - hold cells added
     - 
     - 
     - 727
   * - setup after repair (ps)
     - +38.5
     - +35.8
     - +29.0

The setup pass resizes toward more slack even when none is missing, which
is why it adds cells from +5.1 ps. Layout-11's clock (final stage, flow
extraction)::

    clock slew 6_final: slow   clk     16788 pins  worst   55.2 ps  limit   60.0 ps     0 over  at sram_clock_buffer_5/A
    clock slew 6_final: fast   clk     16788 pins  worst   46.9 ps  limit   60.0 ps     0 over  at sram_clock_buffer_5/A
    clock slew 6_final: slow   pclk      103 pins  worst   25.9 ps  limit   60.0 ps     0 over
    clock slew 6_final: fast   pclk      103 pins  worst   15.2 ps  limit   60.0 ps     0 over

Hold
----

The census of the final stage (``CENSUS_STAGE=6_final make pnr-script
SCRIPT=scripts/hold_census.tcl``), in buffers:

.. list-table::
   :header-rows: 1

   * - class
     - layout-9
     - layout-10
     - layout-11
   * - scan shift
     - 58
     - 19
     - 7
   * - SRAM inputs
     - 567
     - 638
     - 643
   * - register to register
     - 56
     - 5
     - 7
   * - ports
     - 207
     - 208
     - 234
   * - padding, no endpoint served
     - 655
     - 272
     - 287
   * - all
     - 1,543
     - 1,142
     - 1,178

Flow timing of layout-11 at the final stage: setup +30.4 ps at SS, hold
+27.8 ps at SS and +9.9 ps at FF; trellis loop +34.7 ps.

Record run
----------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a fresh clone of
b673fb9 with an empty build folder. The flow, from synthesis to the GDS,
took about 7 minutes, the sign-off command 60 minutes on eight cores, and
the project's checks, the views and their read-backs 16 minutes. Every
check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  crossings    7 of 7 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 814 s
    PASS  grid         7 of 7 items passed, 1018 s
    PASS  placement    4 of 4 items passed, 1194 s
    PASS  electrical   13 of 13 items passed, 1454 s
    PASS  parasitics   3 of 3 items passed, 1458 s
    PASS  slack        36 of 36 items passed, 1464 s
    PASS  corners      11 of 11 items passed, 1464 s
    PASS  macros       11 of 11 items passed, 1606 s
    PASS  rtl          7 of 7 items passed, 1619 s
    PASS  power        4 of 4 items passed, 2275 s
    PASS  exceptions   3 of 3 items passed, 2687 s
    PASS  clocks       16 of 16 items passed, 2688 s
    PASS  constrained  19 of 19 items passed, 2688 s
    PASS  sdc          21 of 21 items passed, 2688 s
    PASS  ir           2 of 2 items passed, 3255 s
    PASS  gatesim      24 of 24 items passed, 3274 s
    PASS  routing      6 of 6 items passed, 3335 s
    PASS  mutants      2 of 2 items passed, 3456 s
    PASS  drc          3 of 3 items passed, 3615 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off needed no entry for the spares: structure, placement, equiv, lvs,
electrical and the rest passed with them as built. Its figures went into
``runs/signoff.csv`` (commit 9d91dd2). The project's checks then passed on
the same layout::

    scan_shift: chain 0 on clk, 2219 flops, ... (chains 0 to 6 alike)
    scan_shift: chain 7 on pclk, 89 flops, from spare_60_flop_1 to u_apb_slave.apb_prdata[20]$_DFFE_PP_
    scan_shift: all 8 chains shift, 15622 flops, in 362 s
    reset_known: pass, every control output known after the minimum resets
    slvt_share: 4.35% SLVT, limit 25%
    loop_timing: 878 registers, 10945 register pairs, worst slack 41.9 ps, 0 failing,
        0 under exceptions, 0 untimed (extracted parasitics, propagated clocks)
    check_outline: pass
    check_spares: pass, every group matches the mix, its ties, its clocks and its chains (12 s)
    checks failed: none

The chains stay balanced with the 192 spare flops on them: seven of 2,219
``clk`` flops and one of 89 ``pclk`` flops. The views were built from the
same database, each model with the run's extraction of its own corner, and
read back::

    pass die 331.344 x 165.780 um, abstract 331.344 x 165.780 um
    pass the fast clock-to-output lies below the slow one in 560 tables at 15666 points; least margin 55.3 ps
    pass rdoq.gds: built from the 6_final.gds that the sign-off run read (verdict PASS)
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    signoff: failed: none

Figures
-------

From the record run's report and checks, against layout-9's (release 1.0):

.. list-table::
   :header-rows: 1

   * - figure
     - layout-9
     - layout-11
   * - setup slack, func, SS / TT / FF
     - +52.3 / +329.5 / +387.4 ps
     - +36.2 / +333.0 / +402.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +28.9 / +18.5 / +11.9 ps
     - +27.9 / +16.1 / +9.9 ps
   * - setup slack, shift, SS
     - +4,139 ps
     - +4,141 ps
   * - trellis loop at SS (project check)
     - +57.9 ps
     - +41.9 ps
   * - clock latency at SS, skew, slew at TT
     - 236 ps, 29.7 ps, 42.6 ps (limit 60)
     - 260 ps, 19.3 ps, 33.8 ps (limit 60)
   * - port skew
     - 11.0 ps
     - 6.7 ps
   * - hold buffers in the final database
     - 1,543
     - 1,178
   * - placed logic cells, cell area
     - 69,994, 11,192 um2
     - 71,231 (1,216 spares), 11,368 um2
   * - utilization of the core
     - 54.5%
     - 54.6%
   * - wire, vias
     - 528 mm, 728,247
     - 543 mm, 734,910
   * - power on the workload at TT
     - 55.2 mW (30.4 mW in the SRAMs, 6.4 mW in the clock)
     - 56.3 mW (30.4 mW in the SRAMs, 7.5 mW in the clock)
   * - static IR drop
     - 0.90% (6.3 mV)
     - 0.92% (6.4 mV)
   * - SLVT share
     - 5.46%
     - 4.35%
   * - DRC beyond the stock rules
     - 0 in each of four draws of 116 windows
     - 0 (116 windows, 58,123 stock markers)
   * - die, core
     - 331.34 x 165.78 um, 327.02 x 161.46 um
     - the same

Setup at SS and the loop lost 16 ps against layout-9 and 10 ps against
layout-10's partial run (+46.2 ps). The worst setup path runs from the
lane 0 branch metric's ``out_branch_11[0]`` to the trellis's
``path_metric_1[20]``. Layout-11 differs from layout-10 in the spare grid
and the tree's aim (50 ps in place of 55: 260 ps of latency at SS against
251 ps on layout-10 and 236 ps on layout-9); which of the two costs the
slack was not traced. Both figures keep positive
slack with the 33 ps uncertainty. The clock slew at TT fell from 42.6 to
33.8 ps and the skew from 29.7 to 19.3 ps.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a fresh clone of
9d91dd2 (b673fb9 with the record's ``runs/signoff.csv``) with an empty
build folder. The flow took about 6 minutes, the sign-off command 62
minutes and the checks, views and read-backs 17 minutes. It built the
same layout (the final DEF is identical byte for byte to the record run's
and to the working build's), and every check passed, ``record`` included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 794 s
    PASS  slack        36 of 36 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  clocks       16 of 16 items passed, 2308 s
    PASS  power        4 of 4 items passed, 2422 s
    PASS  gatesim      24 of 24 items passed, 3246 s
    PASS  ir           2 of 2 items passed, 3390 s
    PASS  drc          3 of 3 items passed, 3713 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks failed: none
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    signoff: failed: none

(excerpt: the other 17 checks passed as in the record run). Its report has
``"release": true`` and the same figures as the record run. The views that
it built:

=====================  ===========  ===============================
view                   bytes        corner
=====================  ===========  ===============================
``rdoq.gds``           146,793,700
``rdoq.lef``           53,060
``rdoq.v``             9,891,567
``rdoq_slow.lib``      916,215      SS, 0.63 V, 100 C
``rdoq_fast.lib``      890,846      FF, 0.77 V, 0 C
``rdoq.spef``          132,713,572  the extraction of the slow model
``rdoq.sdc``           5,486
``rdoq_model.sdc``     5,422
``rdoq_pins.txt``      4,532
``MANIFEST``           4,933
=====================  ===========  ===============================

The models, the abstract, the netlist, the pin order and both SDC files are
identical to those of the record run. The SPEF differs only in its date
line, and the GDS only in 1,140 bytes, all inside its library and
structure header records (BGNLIB, BGNSTR), which carry the dates. The pin
order file and the abstract have the same byte counts as release 1.0's
(4,532 and 53,060), and the outline check passed the die and the pin order
against the interface document; their contents were not compared with
release 1.0's files, which this run did not have. ``make handoff-budgets`` on the release run's
models gives the tables of the integration notes: at SS the ``coef_*``
inputs take 391.0 ps and outputs 408.8 ps of the 633 ps that the budgets
leave, ``res_*`` 422.3 and 397.4 ps, ``apb_*`` 563.0 and 194.2 ps of
4,700 ps.

Not run or not met
------------------

- The cause of the 10 ps of setup lost against layout-10 was not traced.
- The DRC check ran on its default draw of 116 windows only; the extra
  draws of release 1.0 were not repeated.
- The grid fits this placement; a placement change can leave a region
  without groups, which ``make check-spares`` then reports.

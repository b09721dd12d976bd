Sign-off and release 1.0 of layout-9
====================================

Layout-9 is the RTL of the freeze (commit a0bbadc) laid out with the flow
of commit 0451d7f: the frozen outline of layout-8, the scan chains stitched
again along the clock tree, each SRAM clocked one buffer ahead of its
registers, and delay cells for hold repair (runs/hold_census.rst). Two
whole runs were made on it, each in a fresh clone with an empty build
folder:

- the record run, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit
  0451d7f, which wrote the figures of ``runs/signoff.csv`` (committed as
  e142330);
- the release run, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` at
  commit e142330, which compares its figures with that record.

The layout stages are keyed on content and run at fixed thread counts, so
both clones built the same layout. A release run does not write the record,
which is why the record run came first.

Record run
----------

The whole flow, from synthesis to the GDS, took about 5 minutes, and the
sign-off command 72 minutes on eight cores (the DRC deck ran beside three
more draws of its own, below). Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  placement    4 of 4 items passed, 217 s
    PASS  crossings    7 of 7 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 851 s
    PASS  rtl          7 of 7 items passed, 1467 s
    PASS  electrical   13 of 13 items passed, 1665 s
    PASS  slack        36 of 36 items passed, 1676 s
    PASS  power        4 of 4 items passed, 2185 s
    PASS  grid         7 of 7 items passed, 2387 s
    PASS  clocks       16 of 16 items passed, 3147 s
    PASS  ir           2 of 2 items passed, 3662 s
    PASS  gatesim      24 of 24 items passed, 3712 s
    PASS  routing      6 of 6 items passed, 3956 s
    PASS  mutants      2 of 2 items passed, 4070 s
    PASS  drc          3 of 3 items passed, 4323 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal on the frozen outline passed with a die of 54,930.2 um2 (limits
54,929 to 54,931). The project's checks then passed on the same layout::

    scan_shift: all 8 chains shift, 15430 flops, in 27 s
    slvt_share: 5.46% SLVT, limit 25%
    loop_timing: 878 registers, 10945 register pairs, worst slack 57.9 ps, 0 failing,
        0 under exceptions, 0 untimed (extracted parasitics, propagated clocks)
    checks passed: check-scan check-reset check-slvt check-loop check-outline

The hand-off views were built from the same database, each model with the
run's extraction of its own corner, and read back::

    pass die 331.344 x 165.780 um, abstract 331.344 x 165.780 um
    pass the fast clock-to-output lies below the slow one in 560 tables at 15695 points;
        least margin 53.1 ps
    pass rdoq.gds: built from the 6_final.gds that the sign-off run read (verdict PASS)
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    signoff: failed: none

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout-8
     - layout-9
   * - setup slack, func, SS / TT / FF
     - +34.6 / +323.9 / +392.1 ps
     - +52.3 / +329.5 / +387.4 ps
   * - hold slack, func and shift, SS / TT / FF
     - +29.6 / +18.7 / +10.9 ps
     - +28.9 / +18.5 / +11.9 ps
   * - setup slack, shift, SS
     - +4,139 ps
     - +4,139 ps
   * - trellis loop at SS (project check)
     - +59.0 ps
     - +57.9 ps
   * - clock latency at SS, skew, slew at TT
     - 231 ps, 15.6 ps, 43.1 ps
     - 236 ps, 29.7 ps, 42.6 ps (limit 60)
   * - port skew
     - 7.9 ps
     - 11.0 ps
   * - hold buffers in the final database
     - 6,979
     - 1,543
   * - placed logic cells, cell area
     - 75,461, 11,660 um2
     - 69,994, 11,192 um2
   * - utilization of the core
     - 55.4%
     - 54.5%
   * - wire, vias
     - 523 mm, 752,982
     - 528 mm, 728,247
   * - power on the workload at TT
     - 55.2 mW
     - 55.2 mW (30.4 mW in the SRAMs, 6.4 mW in the clock)
   * - static IR drop
     - 0.92% (6.5 mV)
     - 0.90% (6.3 mV)
   * - SLVT share
     - 5.08%
     - 5.46%
   * - DRC beyond the stock rules
     - 0 (116 windows)
     - 0 in each of four draws of 116 windows
   * - die, core
     - 331.34 x 165.78 um, 327.02 x 161.46 um
     - the same

Skew rose because the SRAM clock buffers now hang one level higher in the
tree. It stays far below what the port budgets and hold allow.

DRC draws
---------

Sign-off's drc check runs the deck on 116 of the die's 578 windows. Three
more draws ran on layout-9 with ``signoff run signoff/rdoq.toml --only drc
--seed N --out build/signoff/drc_seedN -j 2``:

======================  ========  ==========================  ============
draw                    windows   markers beyond the stock    stock markers
======================  ========  ==========================  ============
record run (default)    116       0                           56,872
seed 2                  116       0                           57,124
seed 3                  116       0                           56,920
seed 4                  116       0                           57,984
======================  ========  ==========================  ============

The window reports also hold markers of rules beyond the stock list, which
the check does not count (GCUT.AUX.1 130 to 160 a draw, M4.W.5 48 to 58,
M4.S.2 42 to 72, V1.M2.EN.2, M2.A.1 and M5.W.5 a few dozen). Runs record
DRC markers of the layout-4 windows traces the same kinds on layout-8 to
the margin that each window keeps around its tile, and M4.S.2 to supply
straps 24 nm from the pins inside the SRAM abstract. Those on layout-9 were
not traced one by one.

Release run
-----------

The release run took about 5 minutes for the flow, 54 minutes for the
sign-off command and 12 minutes for the checks, the views and their
read-backs. It built the same layout (the final DEF is identical byte for
byte), and every check passed, ``record`` included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  slack        36 of 36 items passed, 1312 s
    PASS  power        4 of 4 items passed, 2298 s
    PASS  ir           2 of 2 items passed, 2798 s
    PASS  gatesim      24 of 24 items passed, 2800 s
    PASS  drc          3 of 3 items passed, 3227 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks passed: check-scan check-reset check-slvt check-loop check-outline
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    signoff: failed: none

Its report has ``"release": true`` and the same figures as the record run.
The views that it built:

=====================  ===========  ===============================
view                   bytes        corner
=====================  ===========  ===============================
``rdoq.gds``           146,286,410
``rdoq.lef``           53,060
``rdoq.v``             9,753,372
``rdoq_slow.lib``      916,850      SS, 0.63 V, 100 C
``rdoq_fast.lib``      939,709      FF, 0.77 V, 0 C
``rdoq.spef``          131,089,677  the extraction of the slow model
``rdoq.sdc``           5,238
``rdoq_model.sdc``     5,174
``rdoq_pins.txt``      4,532
``MANIFEST``           4,975
=====================  ===========  ===============================

The models, the abstract, the netlist and the pin order are identical to
those of the record run. The GDS and the SPEF differ only in the dates that
they carry.

What was not checked
--------------------

The SRAMs have typical views only, so the timing of every path through them,
their power and the IR drop are estimates. The IR drop feeds each rail at the
block's own M9 pins as ideal supplies. The DRC covers four draws of 116
windows, not the whole die. The project's equivalence job proves the placed
netlist only, and sign-off's equiv check proves the final one.

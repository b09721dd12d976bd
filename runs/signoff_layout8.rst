Whole sign-off of the layout with the frozen outline
====================================================

Layout-8 is the RTL at commit a0bbadc (the RTL freeze) laid out at commit
420b4aa: the die made a 2:1 rectangle with the core one margin lower than
half its width, and each coefficient buffer abutting its cost SRAM B edge
to edge. The whole sign-off ran on it with::

    make gds
    signoff run signoff/rdoq.toml --out build/signoff/full -j 8

It took 51 minutes on eight cores. Every check passed but ``record``,
which failed because ``runs/signoff.csv`` did not exist yet. The report's
lines::

    PASS  structure    7 of 7 items passed, 75 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  crossings    7 of 7 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 754 s
    PASS  rtl          7 of 7 items passed, 807 s
    PASS  electrical   13 of 13 items passed, 1296 s
    PASS  slack        36 of 36 items passed, 1302 s
    PASS  power        4 of 4 items passed, 1729 s
    PASS  clocks       16 of 16 items passed, 2426 s
    PASS  sdc          21 of 21 items passed, 2427 s
    PASS  gatesim      24 of 24 items passed, 2624 s
    PASS  ir           2 of 2 items passed, 2682 s
    PASS  routing      6 of 6 items passed, 2902 s
    PASS  drc          3 of 3 items passed, 3038 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rdoq: run once with --record, and commit it
    SIGNOFF FAIL rdoq (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +34.6 / +323.9 / +392.1 ps
   * - hold slack, func and shift, SS / TT / FF
     - +29.6 / +18.7 / +10.9 ps
   * - setup slack, shift, SS
     - +4,139 ps
   * - clock latency, skew, slew at TT
     - 231 ps, 15.6 ps, 43.1 ps (limit 60)
   * - port skew
     - 7.9 ps
   * - power on the workload at TT
     - 55.2 mW, of which 30.4 mW in the SRAMs and 6.3 mW in the clock
   * - static IR drop
     - 0.92% (6.5 mV), fed over the 15 supply pin shapes of each rail on M9
   * - cells
     - 63,363 synthesized, 75,461 placed logic cells, 11,660 um2
   * - die, core, utilization
     - 331.34 x 165.78 um, 327.02 x 161.46 um, 55.4%
   * - DRC
     - 0 violations beyond the stock blocks' rules (57,863 stock markers)
   * - wire
     - 523 mm, 752,982 vias

The DRC deck ran on 116 of the die's 578 windows of 10 um, as sign-off
samples a die of this size; other draws (``--seed``) were not run. The rule
markers that an earlier partial run found on layout-4 (M4.S.2, GCUT.AUX.1,
M4.W.5 and others, in 31 of 113 windows) did not appear in this draw, and
their cause was not traced. The SRAMs have typical views only, so every path through them, their
power and the IR drop are estimates, and the power's activity comes from a
run without cell delays, so glitch power is left out. The IR drop feeds each rail at the block's own pins, with ideal
supplies above them; the core's share of the 3% comes on top.

Record run
----------

A second whole run on the same layout wrote the record of figures
(``runs/signoff.csv``, now committed) and gave the verdict::

    signoff run signoff/rdoq.toml --out build/signoff/record --record -j 8
    PASS  drc          3 of 3 items passed, 3082 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those above. The DRC deck again ran on 116 of the 578
windows, with no marker beyond the stock rules.

Project checks
--------------

The project's own checks on the same layout all passed: the scan shift
through the eight chains (2,192 flops in each ``clk`` chain, 86 on
``pclk``), the four-state reset simulation, the SLVT share (5.08% of
75,461 logic cells), the outline and pins (die 0.11 um from 2:1), and the
trellis loop at SS with OCV on sign-off's extracted parasitics (878
registers, 10,945 pairs, worst +59.0 ps, none under an exception).

Layout-14: the 1.0 GHz speed grade (release 1.4)
================================================

Layout-14 is revision 2 of the block (``ID`` 0x5244_0002) with ``clk`` at
1,000 ps, laid out anew in the frozen outline with release 1.3's pins. The
baseline (runs/speed_baseline.rst) showed release 1.3's layout 70.6 ps
short at 1.0 GHz, with 350 failing endpoints: the two ACS classes at -60.7
and -64.6 ps, and plain products in the branch-metric pipeline and the
traceback down to -70.6 ps.

.. image:: ../doc/images/rdoq_layout.png
   :width: 600

Changes
-------

**ACS.** The branch-metric pipeline's output stage now registers, for
each state, the two branches, their gap, each end less branch (MAX where
the end is MAX) and the late value (the start value in a start cycle, else
the end option), in place of the end and start values (specification,
section Trellis step). The ACS compares on two or three operands instead
of four, selects one-hot, and loads the start through its late leg. The
stage adds 196 flops to the block (150 a state against 101). ``make
acs-proof`` proves it equal to release 1.3's ACS over all 185 input bits,
and ``make port-compare`` found all 12 bench runs equal to release 1.3's
RTL at 1.000 ns (88,959 coefficient beats, 86,372 result beats, 39,455 APB
transfers). Sign-off's mutant check on the new RTL caught 28 of 30 and 20
of 20 control mutants. Survivor 9 is design review H4. Survivor 21 moves
the end-at-MAX test to MAX less 4, which the bench never reaches; the ACS
proof refuses it, and its self-test carries it.

**Synthesis margin.** Synthesis keeps no margin of its own, so it built
the products and carries for the time that its estimate saw. It now builds
for a late derate 5% over the layout's (tools/README.rst, section
Synthesis). No pipeline stage was added outside the ACS.

**ACS regions and SLVT.** Each lane's ACS cone, found as the fan-in of its
path-metric registers back to the registers that feed it (1,221 and 1,306
cells), is moved to SLVT and placed in a square region at 60% of its own
cells' density, around where the first placement put it.

**Clock.** Each bank's clock gate is moved to the centre of the registers
that it clocks before the tree is built; placement had left them 29 um
from it on average, and 145 of 152 over 10 um. The tree's skew bound is
20 ps. Each SRAM's clock buffer and the driver of the trunk net that feeds
it are the root buffer (BUFx12f).

Attempts
--------

Each attempt ran the whole flow (about 2.5 minutes), and the ones that
reached a final database were timed by sign-off's timing check.

.. list-table:: Attempts at 1.0 GHz (ps, SS unless named)
   :header-rows: 1

   * - run
     - change
     - flow, final setup / loop / hold
     - sign-off setup SS / hold SS / hold FF
     - skew, hold buffers
     - outcome
   * - 14a
     - ACS terms, synthesis margin; release 1.3's flow
     - +25.9 / +29.3 / +10.0
     - +30.0 / +27.1 / +9.5
     - not measured, 1,241
     - met; placement +27.8 ps
   * - 14b, 14c
     - ACS regions and SLVT; clock gates at their banks
     - stopped at global route
     - 
     - 
     - the survivor SRAM's clock buffer, a BUFx4 twin of its tap, drove its pin at 87.9 ps (limit 60)
   * - 14d
     - 14b without the gate move
     - stopped at global route
     - 
     - 
     - a BUFx4 trunk feeding two SRAM clock buffers read 62.2 ps
   * - 14e
     - 14b with the SRAM clock buffers and their trunk drivers at BUFx12f
     - +32.3 / +45.3 / +8.5
     - +37.4 / +23.6 / +8.3
     - 31.3 ps, 1,282
     - met; placement +37.0 ps, loop +42.2 ps
   * - 14f
     - 14e with a skew bound of 20 ps
     - +22.4 / +34.6 / +8.2
     - +31.2 / +23.4 / +8.0
     - 26.5 ps, 1,205
     - met; kept

The first version of the gate move placed the lane gates after their banks
and the second left them where placement put them. Both moved the same 152
bank gates and gave the same figures (14b and 14c). Without the move (14d)
the tree stage began its repair from -153.8 ps, on lane 0's odd
dequantization product in the traceback, against -5.0 ps with it; the
repair closed both to +26.3 and +23.0 ps, and why the tree without the
move left that product so late was not traced.

The regions and SLVT gained 9 ps at placement and 16 ps on the loop in the
flow (14a to 14e). The skew bound of 20 ps cost 60 ps of insertion delay
and 6 ps of setup, and gave 4.8 ps less skew and 77 fewer hold buffers; it
was kept, because the skew and the hold buffers are targets of this
release and every slack stays positive.

Record run
----------

The record run, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh
clone of bd0b156 with an empty build folder, took 81.7 min and built the
final DEF ``9bccd0c7ab0947bd`` (the same figures as 14f)::

    PASS  gatesim      24 of 24 items passed, 3721 s
    PASS  drc          3 of 3 items passed, 3806 s
    PASS  mutants      2 of 2 items passed, 3859 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks passed: check-scan check-reset check-slvt check-loop check-outline check-spares
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    pass rdoq.lef: equal to the reference in 2695 lines, byte for byte
    pass rdoq_pins.txt: equal to the reference in 333 lines, byte for byte
    signoff: failed: none

Its ``runs/signoff.csv`` was committed as 9831363.

.. list-table:: Layout-14 against layout-13 (sign-off's figures; ps unless named)
   :header-rows: 1

   * - figure
     - layout-14 at 1,000 ps
     - layout-13 at 1,111 ps
   * - setup SS / TT / FF
     - +31.2 / +223.3 / +282.7
     - +40.4 / +304.9 / +375.5
   * - hold SS / FF
     - +23.4 / +8.0
     - +25.4 / +8.6
   * - trellis loop (loop check, sign-off parasitics)
     - +41.4
     - +50.3
   * - ACS term registers into the path metrics
     - +57.1
     - not timed apart (worst other path +40.4, S4)
   * - scan shift at SS
     - +4,136.2, all 8 chains shift (15,818 flops)
     - +4,138.5 (15,631 flops)
   * - clock latency / skew / port skew
     - 323.2 / 26.5 / 14.8
     - not recorded / 37.3 / 14.2
   * - clock slew
     - 34.4
     - 35.7
   * - hold buffers
     - 1,205
     - 1,554
   * - SLVT
     - 8.96% (5,196 of 58,011)
     - 6.26%
   * - cells placed (synthesized)
     - 58,139 (51,128)
     - 56,696 (49,280)
   * - spares by the rule
     - 64 groups, 1,216 cells
     - 67 groups, 1,273 cells
   * - IR drop
     - 0.81% (5.65 mV)
     - 0.77%
   * - block power, sustained segment, TT
     - 20.580 mW
     - 17.613 mW
   * - throughput (sustained workload)
     - 908
     - 908
   * - DRC
     - 0 in 116 windows
     - 0 in 116 windows

The saturation run's step figure, which has no limit, reads 542 against
544 at 900 MHz. Release 1.3's RTL gives 542 as well at 1.000 ns (the
reference side of the port comparison), so the period moves it, not the
RTL.

The spare rule ran with release 1.3's settings (a group in every cell of
about 25.2 by 27 um that holds none, and 2 in each unit's register region).
It gave three groups fewer than on layout-13, because the units' register
regions lie differently.

Hold buffers, from ``scripts/hold_census.tcl`` on the record build's final
database (census at FF): 630 ahead of SRAM inputs, 158 at ports, 78 on
functional paths and 26 on shift paths, and 313 that serve no endpoint
that fails without them.

Power
-----

Sign-off's power check over the workload's sustained segment at 1.0 GHz
(96,034.5 to 136,546.5 ns, 40,512 cycles, 73,600 steps), split by ``make
power-units``, against release 1.3's segment at 900 MHz (the same 40,512
cycles):

.. list-table:: Power by kind in mW at TT
   :header-rows: 1

   * - figure
     - layout-14, 1.0 GHz
     - layout-13, 900 MHz
   * - ``power_mw``
     - 54.317
     - 48.021
   * - internal
     - 33.244
     - 29.321
   * - switching
     - 5.967
     - 5.067
   * - leakage
     - 1.055
     - 1.033
   * - clock
     - 6.488
     - 5.239
   * - sequential
     - 11.607
     - 10.299
   * - combinational
     - 2.485
     - 2.075
   * - macro
     - 33.736
     - 30.408
   * - block (goal, at most 24.872)
     - 20.580
     - 17.613
   * - block energy per step
     - 11.33 pJ
     - 10.77 pJ

Release 1.3's block power scaled by the clock is 19.57 mW, so layout-14
draws 1.01 mW (5.2%) more per step. Against release 1.3's figures scaled
the same way, the clock tree takes 0.67 mW of that (6.488 against
5.821 mW): the skew bound of 20 ps deepens the tree, whose insertion is
323 ps against 262 ps at a bound of 40 ps (14e). The two branch-metric
pipelines take 0.38 mW (5.487 against 5.104 mW): their output stage holds
the ACS terms, and synthesis built their products for the shorter cycle.
Leakage rose by 0.02 mW with the ACS cones at SLVT.
The README's release 1.4 section gives every unit.

DRC draws
---------

Two more draws on the record build's final layout, each with its own
seed::

    signoff run signoff/rdoq.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2
    signoff run signoff/rdoq.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2

Both passed their 3 items with 0 violations (60,213 and 60,690 stock
markers in 13 rules, not judged). With the record run's draw, at most 348
of the 578 windows were checked; the overlap was not counted.

Release run
-----------

The release run, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a
fresh clone of 9831363 with an empty build folder, took 82.4 min alone on
the machine::

    PASS  drc          3 of 3 items passed, 3975 s
    PASS  gatesim      24 of 24 items passed, 3979 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks passed: check-scan check-reset check-slvt check-loop check-outline check-spares
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    pass rdoq.lef: equal to the reference in 2695 lines, byte for byte
    pass rdoq_pins.txt: equal to the reference in 333 lines, byte for byte
    signoff: failed: none

Its final DEF equals the record build's (``9bccd0c7``), every figure of its
sign-off report equals the record run's except the RTL simulation time,
and its models, abstract, netlist, pin order, constraints and picture are
the same files. Its SPEF differs in 5 bytes and its GDS in 1,104, the date
records. Release 1.4 is 9831363.

Layout-13: revision 2 with clock-gated banks (release 1.3)
==========================================================

Layout-13 is revision 2 of the block laid out anew in the frozen outline,
with clock gates on the register banks that load seldom (specification,
section Clocks, resets and test) and spare cells placed by a rule instead
of a fitted grid (runs/spare_rule.rst). Its flow figures come from ``make
gds`` at commit c260593, and the record run below was made on that build.
Its final DEF has SHA-256
``fe24379061fa72be3a09062ac1cad3c83d82c004c251d38197f3fc6afe0bb6e8``; a
separate build with the spare rule's fallback of afd083a gave the same file.

.. image:: ../doc/images/rdoq_layout.png
   :width: 600

Cause and change
----------------

The baseline (runs/power_baseline.rst) put half of the block's 27.6 mW in
the sustained window into the two descriptor queues (7.0 mW) and the clock
tree (7.5 mW). Every one of the queue's 3,072 flops a lane took the lane
clock in every cycle to hold a value that changes once a block. The RTL now
clocks each entry through its own gate, enabled by the push into that
entry, and does the same for the result buffer's four entries and the cost
generator's banks: 154 gates in all, with the two lane gates. The
registers behind a gate lose their hold multiplexers, so synthesis gives
49,287 cells against 63,370 for release 1.2's RTL, and placement 56,696
cells against 71,231.

``make port-compare`` ran every bench run on release 1.2's RTL and on the
new one and found every output equal in every cycle of both clocks
(2,598,382 samples each side). Sign-off's mutant check on the default draw
caught 29 of 30 and all 20 control mutants. The survivor (an inverted clock
at one queue entry's gate) is listed in the design review (H4).

Layout
------

The floorplan finds the lane gates by name now that the lanes hold other
gates. The flow is otherwise release 1.2's. Flow figures at SS, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - layout-11 (release 1.1 and 1.2)
     - layout-13
   * - placement, setup / hold
     - +34.9 / +11.0
     - +27.8 / +7.5
   * - tree, before repair, setup / hold
     - +5.1 / -24.5
     - -3.6 / -37.3
   * - tree repair, setup / hold cells
     - 1,443 / 727
     - 613 / 938
   * - global route repair cells
     - 137
     - 203
   * - final, setup / hold
     - +30.4 / +9.9
     - +33.4 / +10.0
   * - spare groups, cells
     - 64, 1,216
     - 67, 1,273 (rule)
   * - clock slew at SS, final
     - 55.2 ps
     - 57.5 ps

The tree stage's setup repair added 613 cells from -3.6 ps, where
layout-11's added 1,443 from +5.1 ps. No setting was changed for that: the
new netlist starts the repair from another point.

Hold buffers, from ``scripts/hold_census.tcl`` on the final database:

.. list-table::
   :header-rows: 1

   * - class
     - layout-11
     - layout-13
   * - shift
     - 7
     - 31
   * - SRAM inputs
     - 643
     - 732
   * - function
     - 7
     - 57
   * - ports
     - 234
     - 260
   * - padding on no failing endpoint
     - 287
     - 474
   * - all
     - 1,178
     - 1,554

The bank gates add their own insertion delay between the lane clock and
the registers behind them, so more register pairs see skew (clock skew
37.3 ps at sign-off against 19.3 ps), and the hold repair added 376 more
buffers. They draw 0.054 mW in the sustained window. The hold margin was
not changed, and the clock was not reworked to cut them.

Power
-----

.. list-table:: Power by kind in mW at TT (sign-off's figures)
   :header-rows: 1

   * - figure
     - 1.2 whole run
     - 1.3 whole run
     - 1.2 sustained
     - 1.3 sustained
   * - ``power_mw``
     - 56.271
     - 46.121
     - 58.043
     - 48.021
   * - internal
     - 36.851
     - 28.497
     - 37.448
     - 29.321
   * - switching
     - 5.787
     - 3.983
     - 6.969
     - 5.067
   * - leakage
     - 1.033
     - 1.041
     - 1.025
     - 1.033
   * - clock
     - 7.535
     - 5.201
     - 7.528
     - 5.239
   * - sequential
     - 17.538
     - 9.797
     - 17.815
     - 10.299
   * - combinational
     - 0.823
     - 0.747
     - 2.293
     - 2.075
   * - macro
     - 30.375
     - 30.375
     - 30.407
     - 30.408
   * - block (``power_mw`` less ``macro_power_mw``)
     - 25.896
     - 15.746
     - 27.636
     - 17.613

The block's own power in the sustained window fell from 27.636 to
17.613 mW, 63.7% of release 1.2's figure against the goal of 90%. Over the
whole run it fell from 25.896 to 15.746 mW. The SRAM figure does not move,
as the goal expects.

.. list-table:: Power by unit in mW at TT (sign-off's power check, split by ``make power-units``)
   :header-rows: 1

   * - unit
     - 1.2 whole run
     - 1.3 whole run
     - 1.2 sustained
     - 1.3 sustained
   * - lane 0 coefficient buffer
     - 0.351
     - 0.348
     - 0.408
     - 0.393
   * - lane 0 descriptor queue
     - 3.537
     - 0.199
     - 3.459
     - 0.207
   * - lane 0 walk reader
     - 0.781
     - 0.786
     - 0.854
     - 0.855
   * - lane 0 branch metric
     - 1.812
     - 1.844
     - 2.326
     - 2.338
   * - lane 0 trellis
     - 0.361
     - 0.368
     - 0.469
     - 0.467
   * - lane 0 traceback
     - 0.923
     - 0.934
     - 0.977
     - 0.989
   * - lane 0 result buffer
     - 0.468
     - 0.035
     - 0.515
     - 0.088
   * - lane 1 coefficient buffer
     - 0.351
     - 0.350
     - 0.403
     - 0.400
   * - lane 1 descriptor queue
     - 3.591
     - 0.198
     - 3.529
     - 0.206
   * - lane 1 walk reader
     - 0.788
     - 0.786
     - 0.861
     - 0.856
   * - lane 1 branch metric
     - 1.796
     - 1.811
     - 2.244
     - 2.256
   * - lane 1 trellis
     - 0.368
     - 0.373
     - 0.486
     - 0.477
   * - lane 1 traceback
     - 0.924
     - 0.924
     - 0.967
     - 0.969
   * - lane 1 result buffer
     - 0.470
     - 0.033
     - 0.514
     - 0.082
   * - distributor
     - 0.496
     - 0.499
     - 0.589
     - 0.595
   * - merger
     - 0.430
     - 0.424
     - 0.511
     - 0.494
   * - cost generator
     - 0.386
     - 0.091
     - 0.367
     - 0.050
   * - survivor memory
     - 0.177
     - 0.176
     - 0.204
     - 0.202
   * - APB side
     - 0.101
     - 0.099
     - 0.101
     - 0.100
   * - SRAMs
     - 17.775
     - 17.775
     - 17.807
     - 17.808
   * - clock tree
     - 7.535
     - 5.201
     - 7.528
     - 5.239
   * - hold buffers
     - 0.014
     - 0.019
     - 0.040
     - 0.054
   * - spares
     - 0.215
     - 0.226
     - 0.215
     - 0.226
   * - port buffers
     - 0.023
     - 0.023
     - 0.070
     - 0.072
   * - total
     - 43.671
     - 33.521
     - 45.443
     - 35.421
   * - block without SRAMs
     - 25.896
     - 15.746
     - 27.636
     - 17.613

The descriptor queues fell from 3.46 and 3.53 mW to 0.21 mW each, the
result buffers from 0.51 to 0.09 mW each, the cost generator from 0.37 to
0.05 mW and the clock tree from 7.53 to 5.24 mW. The other units are within
0.1 mW of the baseline.

Record run
----------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` at c260593 on this build (62.6
min) gave::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks passed: check-scan check-reset check-slvt check-loop check-outline check-spares
    handoff_compare: pass
    signoff: failed: none

The goal item reads ``block_power_mw 17.613 (at most 24.872)``. The
abstract's pins and the pin order equal release 1.2's (2,695 and 333 lines,
byte for byte); the obstructions differ. Its ``runs/signoff.csv`` was
committed as 2403a58.

Release runs
------------

The first release run, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a
fresh clone of 2403a58 with an empty build folder, ran while two DRC draws
and a CI run shared the machine. It rebuilt the final DEF byte for byte,
and every check passed but one::

    FAIL  gatesim      20 of 24 items passed, 4619 s
            fail final/test=update_beats: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL rdoq (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The gate-level ``update_beats`` run had taken 989 s of its 1,200 s in the
record run. Commit dedae05 gives every sign-off tool twice its time-out
(``patience = 2``) and changes nothing else that the layout or the checks
read. The second release run, in a fresh clone of dedae05 with an empty
build folder and nothing else on the machine, took 90.5 min::

    PASS  gatesim      24 of 24 items passed, 4256 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks passed: check-scan check-reset check-slvt check-loop check-outline check-spares
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    pass rdoq.lef: equal to the reference in 2695 lines, byte for byte
    pass rdoq_pins.txt: equal to the reference in 333 lines, byte for byte
    signoff: failed: none

Its final DEF equals the record build's (``fe243790``), every figure of its
sign-off report equals the record run's except the RTL simulation time,
and its models, abstract, netlist, pin order, constraints and picture are
the same files. Its SPEF differs in 5 bytes and its GDS in 1,176, the
date records. Release 1.3 is dedae05.

DRC draws
---------

Sign-off's DRC check runs the deck on 116 of the die's 578 windows, drawn
by the run. Two more draws on the final layout of the record build, each
with its own seed::

    signoff run signoff/rdoq.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2
    signoff run signoff/rdoq.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - stock markers (not judged)
   * - record run
     - 116
     - 0
     - 61,725
   * - ``--seed 2``
     - 116
     - 0
     - 59,799 in 14 rules
   * - ``--seed 3``
     - 116
     - 0
     - 59,491 in 13 rules

Each draw passed its 3 items (wires and cells of the GDS against the
database, 258 rules). How far the three draws overlap was not counted, so
at most 348 of the 578 windows were checked.

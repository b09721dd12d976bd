Power baseline of release 1.2
=============================

The power recovery of release 1.3 is judged against release 1.2's own
layout, measured by sign-off's power check on its final database over the
same workload cycles as the new layout. The figures below are at TT, the
corner of sign-off's power check, with the workload run's activity on every
pin.

Run
---

Release 1.2 was built from its commit (00253d1) in a fresh clone with an
empty build folder, by the release run that signed it off. Its final
database is the idle ECO's ``7_idle`` (DEF SHA-256 ``523f7da5``). Sign-off's
power check ran on it twice, with the two power configurations of this
branch, each pointed at that build (``REL12`` stands for its build folder)::

    signoff run signoff/power_whole.toml --only power -D results=REL12/idle/results \
        -D stage=7_idle -D synth=REL12/idle/synth/rdoq.v --out build/signoff/base12_whole -j 4
    signoff run signoff/power_sustained.toml --only power (same options) --out build/signoff/base12_sustained

``power_whole.toml`` takes the whole workload run, table update included.
``power_sustained.toml`` takes the workload's measured segment, from its
first coefficient beat taken (96,034.284 ns) to one cycle after its last
result beat (141,043.116 ns), 40,512 cycles of ``clk``, the window that
``signoff/rdoq.toml`` uses for the goal. ``make power-window`` finds those
times by running the workload with a probe bound into the bench, and fails
when a configuration's window differs from them. Both runs annotated 100%
of 311,442 pins. The whole run gave 56.271 mW, the figure of the release
run's sign-off report to the microwatt, so the configuration measures what
sign-off measured.

``make power-units`` then split each run's instance power into units
(doc/checks.rst, section Power by unit).

Power by kind
-------------

.. list-table:: Sign-off's figures in mW at TT
   :header-rows: 1

   * - figure
     - whole run (141,586.6 ns)
     - sustained window (45,008.8 ns)
   * - ``power_mw``
     - 56.271
     - 58.043
   * - internal
     - 36.851
     - 37.448
   * - switching
     - 5.787
     - 6.969
   * - leakage
     - 1.033
     - 1.025
   * - clock
     - 7.535
     - 7.528
   * - sequential
     - 17.538
     - 17.815
   * - combinational
     - 0.823
     - 2.293
   * - macro
     - 30.375
     - 30.407
   * - block (``power_mw`` less ``macro_power_mw``)
     - 25.896
     - 27.636

The SRAM figure holds the 12.6 mW that the limits add to the seven macros
and their Liberty clock energy, which is charged on every edge whatever the
chip enable does (review finding P2). It barely moves between the windows,
so the goal leaves it out.

Power by unit
-------------

.. list-table:: Power by unit in mW at TT (release 1.2 final database; whole run and sustained window)
   :header-rows: 1

   * - unit
     - instances
     - whole run
     - sustained
     - sustained internal
     - sustained switching
     - sustained leakage
   * - lane 0 coefficient buffer
     - 1,036
     - 0.351
     - 0.408
     - 0.338
     - 0.069
     - 0.001
   * - lane 0 descriptor queue
     - 13,280
     - 3.537
     - 3.459
     - 3.428
     - 0.011
     - 0.019
   * - lane 0 walk reader
     - 2,631
     - 0.781
     - 0.854
     - 0.765
     - 0.086
     - 0.003
   * - lane 0 branch metric
     - 6,826
     - 1.812
     - 2.326
     - 1.900
     - 0.408
     - 0.018
   * - lane 0 trellis
     - 1,744
     - 0.361
     - 0.469
     - 0.379
     - 0.086
     - 0.003
   * - lane 0 traceback
     - 3,950
     - 0.923
     - 0.977
     - 0.901
     - 0.068
     - 0.008
   * - lane 0 result buffer
     - 1,295
     - 0.468
     - 0.515
     - 0.449
     - 0.064
     - 0.002
   * - lane 1 coefficient buffer
     - 1,049
     - 0.351
     - 0.403
     - 0.341
     - 0.061
     - 0.001
   * - lane 1 descriptor queue
     - 13,074
     - 3.591
     - 3.529
     - 3.498
     - 0.012
     - 0.019
   * - lane 1 walk reader
     - 2,595
     - 0.788
     - 0.861
     - 0.777
     - 0.080
     - 0.003
   * - lane 1 branch metric
     - 6,801
     - 1.796
     - 2.244
     - 1.880
     - 0.347
     - 0.017
   * - lane 1 trellis
     - 1,842
     - 0.368
     - 0.486
     - 0.393
     - 0.089
     - 0.004
   * - lane 1 traceback
     - 3,793
     - 0.924
     - 0.967
     - 0.906
     - 0.054
     - 0.007
   * - lane 1 result buffer
     - 1,291
     - 0.470
     - 0.514
     - 0.454
     - 0.058
     - 0.002
   * - distributor
     - 1,513
     - 0.496
     - 0.589
     - 0.527
     - 0.060
     - 0.002
   * - merger
     - 1,860
     - 0.430
     - 0.511
     - 0.430
     - 0.078
     - 0.002
   * - cost generator
     - 1,968
     - 0.386
     - 0.367
     - 0.361
     - 0.003
     - 0.003
   * - survivor memory
     - 709
     - 0.177
     - 0.204
     - 0.173
     - 0.030
     - 0.001
   * - APB side
     - 574
     - 0.101
     - 0.101
     - 0.100
     - 0.000
     - 0.001
   * - SRAMs
     - 7
     - 17.775
     - 17.807
     - 16.859
     - 0.046
     - 0.902
   * - clock tree
     - 631
     - 7.535
     - 7.528
     - 2.344
     - 5.182
     - 0.002
   * - hold buffers
     - 1,178
     - 0.014
     - 0.040
     - 0.018
     - 0.021
     - 0.001
   * - spares
     - 1,218
     - 0.215
     - 0.215
     - 0.214
     - 0.000
     - 0.001
   * - port buffers
     - 373
     - 0.023
     - 0.070
     - 0.014
     - 0.056
     - 0.001
   * - total
     - 832,516
     - 43.671
     - 45.443
     - 37.448
     - 6.969
     - 1.025
   * - block without SRAMs
     - 832,509
     - 25.896
     - 27.636
     - 20.589
     - 6.923
     - 0.123

The two descriptor queues take 6.99 mW of the block's 27.64 mW in the
sustained window, nearly all of it internal power in the clock pins of
their 64 entries of 48 bits a lane, which load at most once a cycle and
hold for thousands. The clock tree takes 7.53 mW, most of it switching
power in the leaf nets that feed those registers. Together that is half of
the block. The branch metric (4.57 mW) and the traceback (1.94 mW) work in
every cycle of a walk and have no bank that loads seldom. The result
buffers (1.03 mW) load one of four entries a result beat. The cost
generator (0.37 mW) loads only during the table update, but its 280
registers are clocked in every cycle. The hold buffers (0.04 mW) and spares
(0.22 mW) are small in power, so cutting hold buffers is not a power
measure in this job.

Goal
----

The goal is on the block's own power in the sustained window, at most 90%
of 27.636 mW, so ``block_power_mw`` (``power_mw`` less ``macro_power_mw``)
must be at most 24.872 mW (``signoff/rdoq.toml``).

Changes chosen from this baseline:

- clock gates on each descriptor-queue entry, each result-buffer entry and
  the cost generator's banks, each enabled by its registers' own load
  condition, with the test enable on ``scan_en``;
- the lane gates stay as they are, and no gate is put in front of an SRAM
  (review findings P2 and P3).

Not taken: the branch metric and traceback pipelines, which load in every
cycle of a walk; hold buffers, whose power is 0.04 mW.

Throughput of the RTL on the sustained workload
===============================================

The first run of the top-level testbench on the complete RTL (commit
ad097c6, run ``+test=workload``, 400 blocks of the sustained workload)
printed 783 steps per lane per 1,000 cycles, against the goal of 850 and
the 914 that the cycle model gives for the same block sequence::

    rdoq_tb: 73600 positions in 46974 cycles from the first beat taken to the last result beat
    rdoq_tb: coefficient bus stalled in 8592 cycles, result bus idle in 10179
    FIGURE lane_step_permille 783

Cause
-----

Per-lane timelines from a monitor bound into the lanes and the distributor
(outside the project, in the build folder), laid beside a timeline of the
cycle model, showed one lane idle while whole blocks waited in the other.
The descriptor queue took a block's steps off ``pending_steps`` all at once
when its walk started. A lane that had just started a 1,024-step walk then
looked idle, and the distributor gave it the small blocks that followed.
Block 5, a 4x4 block, went to lane 0 at cycle 681 with a count of 0 while
lane 0 walked a 32x32 block until cycle 1,675; it waited 974 cycles while
lane 1 had nothing to walk. Over the run, 10,397 cycles had one lane idle
with whole blocks waiting in the other (the model has 16). The stuck blocks
filled the ring, so every one of the 8,592 bus stalls was a row-start wait,
and unwalked 32x32 blocks reached the head of the result order.

Fix
---

``pending_steps`` now falls by one for each step that the walk sends, as
the specification's "fewest steps not yet walked" says (commit ee93e67),
with an assertion that no step is sent while the count is zero.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 783 (bus stalled 8,592 cycles, result bus idle 10,179)
     - 908 (1,980 and 3,714)
   * - ``ring_wrap``, steady state
     - 843
     - 979
   * - ``small_blocks``
     - 984
     - 984

The remaining gap to the model's 914 comes from one near tie at block 205,
where the RTL chose the other lane and a 32x32 block then waited 254 cycles
for ring rows. The descriptor queue met its clock alone with 24 ps to spare
(30 before) by the synthesis estimate. Every other bench run still passes
bit for bit.

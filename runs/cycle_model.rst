Cycle model of the lanes
========================

The cycle model (``model/cycle_model.py``) steps the distributor, the lanes
and the merger one cycle at a time and counts the steps retired per lane
per cycle. It sets the descriptor queue depth D. You run it with::

    python3 model/cycle_model.py
    python3 model/cycle_model.py --check

The first command sweeps D, the lane count and the ring policy (98 runs on
two processes, about 60 s) and prints the tables below. The second runs
only the chosen D with two lanes and exits non-zero if either workload is
below 0.85.

Model
-----

The source offers a beat in every cycle and ``res_ready`` is always high.
The distributor takes one beat a cycle and gives each block, on its first
beat, to the lane with the fewest steps not yet walked, among the lanes
whose descriptor queue has a free entry and whose coefficient ring can take
the block. A lane walks one step a cycle once the whole block is in its
ring and the survivor ring has room for it, and consecutive walks follow
with no gap. The traceback starts after its walk ends and issues one result
beat a cycle while its result buffer has room. The merger takes one beat a
cycle from the lane that holds the oldest block, with no bubble at a lane
change.

.. list-table:: Latencies and sizes in the model
   :header-rows: 1

   * - item
     - value
   * - last beat taken to first walk read
     - 4 cycles
   * - first walk read to its step in the trellis
     - 7 cycles
   * - decision to first traceback read
     - 2 cycles
   * - traceback read to result buffer
     - 4 cycles
   * - result buffer
     - 8 beats a lane
   * - result buffer to ``res_data``
     - 1 cycle
   * - coefficient ring
     - 2,048 words a lane
   * - survivor ring
     - 128 rows a lane (85 with three lanes)

The specification leaves open when a lane can take a block and when ring
rows are freed, and the figures depend strongly on it. The model has two
policies:

* ``row``: a lane can take a block while its ring has a free row. The
  write of a row waits, with ``coef_ready`` low, until the traceback frees
  one, and each row is freed as soon as the traceback has reread it.
* ``block``: a lane can take a block only when its ring has room for the
  whole block, and the room is freed when the block's traceback ends.

Under both policies each survivor row is freed as soon as the traceback
has reread it, and the descriptor entry when the block's last result enters
the result buffer. A walk still starts only when the survivor ring has room
for the whole block.

Workloads
---------

.. list-table::
   :header-rows: 1

   * - workload
     - blocks
   * - sustained
     - 10,000 blocks from ``sustained_workload(1, 10000)`` in the reference
       model: 4x4 40%, 8x8 30%, 16x16 20%, 32x32 10% by count
   * - 32x32 + 64 4x4
     - one 32x32 block followed by 64 4x4 blocks, 30 times
   * - 4x4
     - 4,000 4x4 blocks

The whole-run figure counts every step over LANES times the cycles from the
first beat in to the last result out. The steady-state figure counts the
blocks from 10% to 90% of the run, over the cycles between the last
results of those two blocks.

Results
-------

Policy ``row``, whole run / steady state:

.. list-table::
   :header-rows: 1

   * - workload
     - D
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - sustained
     - 8
     - 0.915 / 0.916
     - 0.716 / 0.718
     - 0.503 / 0.501
   * - sustained
     - 16
     - 0.997 / 0.997
     - 0.888 / 0.890
     - 0.500 / 0.498
   * - sustained
     - 32
     - 0.999 / 1.000
     - 0.938 / 0.938
     - 0.496 / 0.493
   * - sustained
     - 48
     - 0.999 / 1.000
     - 0.937 / 0.937
     - 0.495 / 0.493
   * - sustained
     - 64
     - 0.999 / 1.000
     - 0.937 / 0.937
     - 0.495 / 0.493
   * - 32x32 + 64 4x4
     - 8
     - 0.707 / 0.708
     - 0.418 / 0.419
     - 0.287 / 0.288
   * - 32x32 + 64 4x4
     - 16
     - 0.775 / 0.777
     - 0.440 / 0.442
     - 0.311 / 0.313
   * - 32x32 + 64 4x4
     - 32
     - 0.877 / 0.880
     - 0.493 / 0.497
     - 0.423 / 0.436
   * - 32x32 + 64 4x4
     - 48
     - 0.926 / 0.932
     - 0.826 / 0.856
     - 0.441 / 0.454
   * - 32x32 + 64 4x4
     - 64
     - 0.981 / 0.989
     - 0.943 / 0.989
     - 0.387 / 0.394
   * - 4x4
     - 8 to 64
     - 1.000 / 1.000
     - 0.999 / 1.000
     - 0.666 / 0.667

Policy ``block`` with two lanes, whole run / steady state:

.. list-table::
   :header-rows: 1

   * - workload
     - D = 8
     - D = 16
     - D = 32
     - D = 48
     - D = 64
   * - sustained
     - 0.651 / 0.651
     - 0.737 / 0.738
     - 0.746 / 0.746
     - 0.746 / 0.746
     - 0.746 / 0.746
   * - 32x32 + 64 4x4
     - 0.418 / 0.419
     - 0.440 / 0.442
     - 0.493 / 0.497
     - 0.493 / 0.497
     - 0.929 / 0.989

With two lanes and D = 64, the sustained workload drawn from seeds 2 to 5
gives 0.937, 0.942, 0.933 and 0.933 under policy ``row`` and 0.749 to 0.757
under policy ``block``.

Chosen depth
------------

D = 64 with policy ``row`` is chosen. It is the smallest depth at which both
the sustained workload (0.937) and the 32x32 + 64 4x4 sequence (0.943 whole
run, 0.989 steady state) reach 0.85 with two lanes. The sequence sets D.
While the 32x32 block holds the head of the result order, every 4x4 block
behind it stays queued, so the two queues must together hold most of the
64 small blocks. At D = 48 the queues fill while the 32x32 block holds the
head. The ``--check`` run at D = 64 passes, and the same check at D = 32
fails with 0.493 on the sequence.

The sustained workload sets the policy. Under policy ``block`` it stays at
0.746 for every D because the distributor waits for a ring with 1,024 free
words before it takes a 32x32 block, while the lane walks its last blocks
and then idles. The RTL must therefore take a block into a ring that is not
yet empty enough for all of it, and free rows as the traceback passes them.

The survivor ring was the next limit. With survivor rows freed only when
the block's last result enters the result buffer, the sustained workload
gave 0.860 (0.852 to 0.868 over five seeds), and short runs of 2,000 blocks
fell below 0.85 for three seeds of six. The survivor ring then holds whole
blocks whose results wait for the other lane, and a 32x32 walk waits for
1,024 free steps. Freeing each survivor row as the traceback rereads it
raised the figure to 0.937. Runs of 300 blocks, the length of the
testbench's workload, gave 0.870 to 0.905 over the whole run for seeds 1
to 8.

The result buffer must be deeper than the traceback pipeline. In a run of
the sustained workload with a 4-beat buffer behind the 4-cycle pipeline,
the figure fell to 0.746, and with an 8-cycle pipeline behind an 8-beat
buffer it fell to 0.799, because the traceback then stalls on its own
buffer credits.

Limitations
-----------

* The latencies are estimates. Runs with the walk start, branch-metric and
  traceback start latencies raised to 8, 14 and 6 cycles changed the
  sustained figure by 0.003 or less and the sequence by 0.005 or less.
* The single port of each coefficient buffer (row writes, walk reads and
  traceback reads, at most 5/8 of its cycles) and of the survivor memory
  are not arbitrated in the model. Each stream is assumed to have its own
  buffer deep enough to hide the wait.
* Table updates, the frame bit, framing errors, unused descriptor codes and
  resets are not modelled, and ``res_ready`` never falls.
* The three-lane figures use a survivor ring of 85 rows a lane and the same
  lane choice. The bus bound for three lanes is 0.667.

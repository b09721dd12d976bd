Throughput and cycle figures of the interface
=============================================

Figures that the interface document and the specification take from runs
on the RTL of 6a681de (revision 2 with the crossing's start qualified by
both resets), at ``clk`` 1.0 ns in the project's simulator. One command
makes them all, from the project's root, in about five minutes::

    runs/interface_figures/run.sh tools/bench_sim.sh

It writes into ``build/interface_figures`` and prints the lines quoted
below. The script is not part of CI or of ``make signoff``.

Throughput at each lane count
-----------------------------

The bench instantiates the block with no parameter, so the script runs a
copy of ``tb/rdoq_tb.sv`` with ``#(.LANES(N))`` on the instance, and
nothing else changed. The bench counts 2 steps a result beat from the
first beat taken to the last result beat, and divides by two lanes
whatever the lane count, so the steps a cycle below are read from its
``positions in ... cycles`` line.

.. list-table:: Sustained workload (400 blocks, 73,600 steps) and ring_wrap
   :header-rows: 1

   * - ``LANES``
     - survivor rows a lane
     - workload cycles
     - steps a cycle in all
     - ring_wrap steady state (permille of two lanes)
   * - 1
     - 128
     - 74,194
     - 0.992
     - 491 (the run's verdict fails, judged for two lanes)
   * - 2
     - 128
     - 40,512
     - 1.817 (908 permille a lane)
     - 979
   * - 3
     - 85
     - 57,426
     - 1.282
     - 599 (fails as for one lane)

::

    LANES 1 workload: rdoq_tb: 73600 positions in 74194 cycles ...
    LANES 2 workload: rdoq_tb: 73600 positions in 40512 cycles ...
    LANES 3 workload: rdoq_tb: 73600 positions in 57426 cycles ...

Three lanes are slower than two because each lane's survivor ring holds
85 rows (``256 / LANES``). A walk starts only when the ring has room for
the whole block, rows are freed only as the traceback rereads them, and a
traceback stops while its results wait their turn at the merger. A
monitor of the lanes, not kept, counted about 20,000 cycles a lane of
walks waiting for survivor room with three lanes, and none with two. The
cycle model on the same 400 blocks gives 0.992, 0.914 and 0.466 steps a
lane a cycle. Only the workload and ``ring_wrap`` runs are used at other
lane counts: the bench's other runs expect two lanes (``backpressure``
reads both lanes busy in ``STATUS``, ``sizes`` needs lane 1 alone), and
they fail at one lane, and ``sizes`` also at three. One lane uses 128 of the SRAM's 256 rows, since its row
address has 7 bits.

Window and error bits (K, J)
----------------------------

``runs/interface_figures/kj_tb.sv`` drives the ports alone, preloads the
cost SRAMs and resets the core between cases, and reads the window and
the error register inside the block. It runs at one, two and three lanes::

    LANES 2: K largest with the frame beat taken by the first result: 6 J over the cases: 1 to 1 CODE least margin: 49

The same figures came at one and three lanes.

K, the update window. In the distributor the held frame beat enters the
head entry at edge H; ``frame_state`` goes from idle to pending at H+1,
the settle count runs 1 to 4 at H+2 to H+5, and the window opens at H+6
if every walk is idle. A lane's trellis raises ``block_done`` at edge D,
and its walk is idle in time for D+2. The window therefore opens at
max(H+6, D+2). The last earlier block's first result beat follows its
``block_done`` by at least 10 cycles, so where the held beat is taken by
that result beat (edge R) the window opens at most 6 cycles after R, and
otherwise 6 cycles after the held beat, which then enters the head entry
on the edge that takes it. The bench ran five block mixes, with and
without ``res_ready`` held low, with the frame beat at R-11 to R+4 (170
cases at each lane count), and every window opened at max(H+6, D+2).

J, the FRAME error. A stray beat or a misplaced start sets the
distributor's ``frame_error`` on the edge that takes the beat, and
``error_bits[0]`` follows one edge later, so a read sampled after that
returns FRAME. The bench measured 1 in all 15 cases (a stray beat at rest
and after a block, starts at three beats of each size, and a start behind
full rings). ``ERROR.CODE`` is set one edge after the block's first beat
is sent to its lane, at least 49 cycles before its first result beat
(4x4 alone and padded, 49; 32x32 and a 4x4 behind it, 1,561).

Not run for K and J: a frame beat that is itself a misplaced start, a
frame block with an unused code, reads of ``STATUS`` and ``ERROR`` over
APB, and a write of 1 to ``ERROR`` in the cycle of an error event.

Latency with later blocks
-------------------------

An unloaded block walks without a pause; at two lanes it always goes to
lane 0, since nothing is in flight and a tie goes to the lower lane. Its
first coefficient and survivor reads are both asked for two cycles after
its walk's last decision. The first result pair fires at the later of the
coefficient grant plus 2 and the survivor grant plus 4, so a coefficient
read has 2 cycles in hand, and the delay is max(0, survivor wait,
coefficient wait - 2).

- Survivor port (writes first, lower lane first): the lane's own next
  survivor row is at least 16 steps away, and every other lane ends at
  most one row in the cycles concerned, so at most LANES - 1 writes go
  ahead of the read.
- Coefficient port of the lane (row write, then walk read, then traceback
  read): row writes are at least 4 cycles apart, and the walk reader's
  two entries allow at most 2 walk reads in any 4 cycles, so the port is
  busy at most 3 cycles in a row and the read waits at most 3.

The delay is therefore at most 1 cycle with one lane (no other lane), 1
with two and 2 with three. ``runs/interface_figures/latency_tb.sv`` runs
the cases of ``latency_cases.txt``, each from reset: every size alone and
the cases that reach the bound. A case is the unloaded block's size code
and the count of later blocks, then for each later block its size code,
the offset of its first beat from the unloaded block's last beat, and the
beat before which it pauses and for how long (0 0 for none)::

    LANES 1 latency: 4x4 46 (+1), 8x8 94 (+1), 16x16 285 (+0), 32x32 1053 (+0)
    LANES 2 latency: 4x4 45 (+0), 8x8 94 (+1), 16x16 286 (+1), 32x32 1053 (+0)
    LANES 3 latency: 4x4 45 (+0), 8x8 95 (+2), 16x16 287 (+2), 32x32 1053 (+0)

With two lanes, a 4x4 block at 44 cycles after an 8x8 block's last beat
gives 94 (a survivor write of lane 1 in the cycle of the read), and an
8x8 block followed by two 4x4 blocks on lane 0 gives 94 through the
coefficient port (two walk reads and a row write). With one lane it takes
two later blocks: the first block's two walk reads and the second's first
row write. A single later block gave no delay at one lane. 4x4 blocks saw
no delay at two lanes: another lane's first survivor row comes after the
read, and the two later blocks that the coefficient port needs went to
different lanes in every case tried, by one cycle; the table still allows
the cycle for 4x4.

A wider search of about 290,000 scenarios a lane count (one later block at
every offset, a pause inside a block, two blocks over a window around the
walk's end, and 20,000 random mixes) ran in an open simulator for speed
and is not kept; every scenario kept to the rule above and none exceeded
the bound. Not searched: later traffic that opens a table update, padded
blocks, ``coef_ready`` held low by full rings, and netlists.

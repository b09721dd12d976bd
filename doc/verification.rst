Verification plan
=================

The block is verified at its ports by one self-checking testbench,
``rdoq_tb`` in ``tb/rdoq_tb.sv``. It was written from the interface
document and the specification, not from the RTL. Every run sends blocks
on the coefficient bus, programs cost tables over APB, and compares every
result beat bit for bit with the reference model, in arrival order. The
runs differ in what they do around that traffic: back-pressure, table
updates, resets, framing errors and throughput.

Running the bench
-----------------

The stimulus and the expected results are case files in ``tests/cases/``,
written by ``python3 tests/gen_cases.py`` from the reference model with
fixed seeds. The generator rewrites the same files each time, so a second
run leaves ``git diff`` empty. Run it again whenever the model changes.

The sign-off command builds the bench in Verilator and runs each entry of
``design.json`` from the project's root, with ``+period_ns=1.000`` added
(1.111 up to release 1.3):

.. code-block:: sh

   signoff run signoff/rdoq.toml --only design,bench

You can also build the bench by hand with ``verilator --binary --timing``
from the RTL files of ``design.json``, the SRAM models in ``tb/models/``, a
behavioural model of the kit's clock gate cell and ``tb/rdoq_tb.sv``, then
run ``rdoq_tb +test=NAME +period_ns=1.000`` from the project's root. Three
more plusargs help while you debug: ``+trace`` prints every beat and
result taken, ``+max_failures=N`` lets a run go on after a failure, and
``+cases=DIR`` reads the case files from another folder.

A run passes when its last line is ``BENCH PASS``. Every check prints
``BENCH FAIL`` with the time and stops the run. A mismatching result beat
is printed with its block, beat and both positions decoded. A stuck run
prints ``STATUS``, ``ERROR`` and ``POSITION`` before it ends.

The testbench
-------------

Clocks and drive times
~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` and ``pclk`` at 10.003 ns, starting 3.1417
ns in, so the two clocks meet at many phases and never at the same
instant. The bench's own time step is 100 fs for this reason.

Verilator lets the design see a value that a timed process writes at a
clock edge at that same edge. The bench therefore drives the coefficient
bus 0.1 ns after a ``clk`` edge, the APB 1 ns after a ``pclk`` edge, and the
resets 0.3 ns after a ``clk`` edge. It samples the design's outputs at the
edges.

Drivers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - driver
     - behaviour
   * - coefficient source
     - Sends the blocks of the case file in order, back to back or with random gaps. In some runs the descriptor of every beat after the first is scrambled (start bit kept at 0), since only the first beat's descriptor is read. At a core reset it gives up the block in progress, keeps its beat offered through the reset, and offers the next block's first beat from the cycle in which ``rst_n`` rises.
   * - result sink
     - ``res_ready`` always high, high in three cycles of four at random, in random bursts, or high in one cycle of eight. It can also be held low for a while.
   * - APB master
     - One process runs every access, back to back at full speed. An access whose ``apb_pready`` stays low for more than 12 wait states fails the run (16 after an APB reset). The master drops its access when the APB reset reaches it after two ``pclk`` edges, as a master reset by ``presetn`` would.
   * - resets
     - Minimum length is 4 ``pclk`` periods (40.012 ns, which also covers 8 ``clk`` cycles); the long variant is 11 periods. Every run starts with both resets asserted together, at the minimum length or longer.
   * - table update
     - For every frame-start block: poll ``STATUS`` until ``WINDOW``, check ``POSITION`` is 0, try ``CLOSE`` at positions 0 and 1,583 (refused), write the 1,584 ``PROB`` words, check ``POSITION`` and ``COMPLETE``, write one word too many (refused, ``ERROR.SEQUENCE``), write 0 to ``CTRL`` (no effect), then ``CLOSE``.

Every run programs table A through this procedure before its first block,
because the cost SRAMs start with unknown contents.

Checks
~~~~~~

A check on the outputs starts only once a reset has acted, so that runs
from a random start state judge nothing before reset. "The reset has
acted" means the third clock edge at which the bench samples the reset
low, which is when a two-flop synchronizer has asserted it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - rule
   * - result beats
     - Each beat taken equals the next expected beat, all 96 bits. A beat with no block outstanding fails, so each block gives exactly N/2 beats.
   * - blocks lost to a core reset
     - Beats taken in the two cycles before the reset acts are still compared. The expected stream then restarts at the first block sent after the reset.
   * - handshakes in reset
     - ``coef_ready`` and ``res_valid`` are low from the third ``clk`` edge of a core reset until two edges after it ends. ``apb_pready`` is low in the same cycles of an APB reset.
   * - after a core reset
     - ``coef_ready`` is high again within 4 cycles after ``rst_n`` rises.
   * - result bus hold
     - A beat offered with ``res_ready`` low stays offered with the same data, except at a core reset.
   * - frame-start hold
     - No beat of a frame-start block after its first is taken before the ``CLOSE`` write starts.
   * - APB responses
     - ``apb_pslverr`` and ``apb_prdata`` at completion, against the expected register state. ``ID`` reads with no wait state.
   * - APB and core reset
     - An access waiting for the crossing ends within one cycle after the core reset reaches the ``pclk`` side, and an access that completes while it is there ends with ``apb_pslverr`` (``ID`` excepted).
   * - access after a reset
     - An access begun in the first ``pclk`` cycle after a reset ends is checked by the rules of the interface document, section Resets. An access from the fifth cycle on must be served.
   * - watchdogs
     - A run fails after 60,000 cycles with no beat, result or APB transfer, or after a limit set from its size.

Registers are compared exactly, except ``STATUS.BUSY`` while blocks are in
flight and ``STATUS.COMPLETE`` after a window has closed, which the
interface document leaves open. Reserved bits must read 0.

Case files
~~~~~~~~~~

Each run has three files, ``NAME.blocks.hex``, ``NAME.words.hex`` (the 64
bits of words of each beat sent) and ``NAME.results.hex`` (the expected
result beats), and all runs share ``table_a.hex`` and ``table_b.hex``
(1,584 ``PROB`` words each). The first line of ``NAME.blocks.hex`` holds
the counts of blocks, beats and result beats. Each further line is one
block:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:0
     - descriptor of the first beat
   * - 79:64
     - beats sent (fewer than N/2 for a block cut short by a misplaced start)
   * - 95:80
     - result beats expected (0 for beats with no start)
   * - 96
     - beats with no start bit, taken and dropped by the block
   * - 97
     - table B for a frame-start block, else table A
   * - 98
     - the run's script takes a step before this block
   * - 99
     - wait until every result so far has arrived
   * - 100, 103:101
     - read ``ERROR`` after the block and expect this value, then clear it
   * - 104
     - scramble the descriptor of later beats
   * - 106:105
     - gaps before beats: none, one in eight, one in two
   * - 109:107
     - update: normal, late with results held, broken by an APB reset, broken by a core reset
   * - 110
     - expect ``STATUS.PENDING`` and a busy lane at the first poll
   * - 112:111, 113, 125:114
     - reset with this block: none, core, APB or both; long; at this beat

The expected results of a block cut short are those of the block padded
with zero words, and of a block with an unused code those of its
effective descriptor.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - covers
   * - ``sizes``
     - One block of each size alone, blocks at the edges of the word fields (context codes 6 to 15, level -32768, residual limits, all zeros, all ones, one coefficient at N-1, multiplier 0 and 65,535), then 60 mixed blocks with gaps, scrambled later descriptors and random ``res_ready``.
     - Function; Coefficient bus; Result bus
   * - ``backpressure``
     - Results held until the coefficient bus has stalled for 400 cycles (both descriptor queues full, both ``BUSY`` bits set), then sparse and bursty ``res_ready``.
     - R2; result bus hold
   * - ``tables``
     - Table A and a block of each size, the registers at rest (``ID``, low address bits, unused offsets, writes to read-only registers, sequence errors outside the window, write-one-to-clear), then table B loaded with both lanes idle and a block of each size.
     - R3, R5, R13; APB registers
   * - ``update_beats``
     - A frame-start block after a 4x4 block cut at each beat 1 to 7 and after a whole one, each update with results held, then a frame-start block straight behind a 32x32 block with a late update. Tables alternate.
     - R4, R8; Table update
   * - ``core_reset``
     - Core resets in traffic (inside a 32x32 block, at each beat 0 to 7 of a 4x4 block, one long), ``rst_n`` in each of 130 ``clk`` cycles of an APB access, and a core reset inside an update that rewrites the table in force.
     - R6, R7; Resets
   * - ``apb_reset``
     - APB resets in traffic with ``STATUS`` polled, ``presetn`` in each of 130 ``clk`` cycles of an APB access (``ERROR`` kept across it), and an APB reset inside an update of table B, after which ``CLOSE`` is refused and the 1,584 writes start again.
     - R6; Resets; Table update
   * - ``both_resets``
     - Both resets together in traffic and in each of 130 cycles of an APB access, then the two resets staggered in all four orders.
     - R6, R7; Resets
   * - ``framing``
     - For each size a start at beats 2, N/4 and N/2-1 while the other lane sends results, beats with no start, each unused code (context0 3, each step 0, each reserved bit, all together), and a padded block whose interrupting block has an unused code.
     - R8; Framing
   * - ``ring_wrap``
     - Six times one 32x32 block and 64 4x4 blocks, which wraps every coefficient and survivor ring at least twice. Fails below 850 permille in steady state.
     - R1, R13
   * - ``small_blocks``
     - 400 4x4 blocks back to back with ``res_ready`` high. ``res_valid`` must not fall at a block change once results stream.
     - R14
   * - ``saturation``
     - Six 32x32 blocks at the largest steps and multipliers, each with saturated steps in the model.
     - R9
   * - ``workload``
     - 400 blocks of the sustained workload with ``res_ready`` high. Gives the activity for power.
     - throughput goal

The bench allows twelve runs in ``design.json``, and all of them run the
locked cases. Two cases added later run as an extra bench of the same top
(``[[extra_bench]]`` in ``signoff/rdoq.toml``). Each runs under the name of
the ``saturation`` script, whose single segment measures nothing and stalls
the result bus at random, and reads its files from its own folder. The
reset runs are a second extra bench with a top of its own,
``rdoq_reset_hold_tb`` (``tb/rdoq_reset_hold_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - run
     - what it does
     - covers
   * - ``end_sums``
     - 56 8x8 blocks whose end of block after position 0 sums to MAX, MAX less 1 to 6, 8 or 16, or 1 or 5 over MAX in state 0 or state 1, two blocks each, and both states tied at MAX to MAX less 5 (the checks document, section Cases of the extra bench).
     - R9; the end test against MAX
   * - ``traceback_start``
     - Six times from idle a 4x4 block, a 32x32 block that goes to lane 1, and a 4x4 block and two 8x8 blocks to lane 0, so that the 4x4 block's traceback starts in the cycle after the 8x8 block's last row write and its survivor row arrives before its coefficient row.
     - the traceback's count of filled coefficient entries
   * - ``reset=apb``, ``reset=core``
     - After a table load, a write of 1 to ``ERROR.FRAME`` followed by a stray beat, and an accepted ``CTRL.CLOSE``, each as the odd and as the even core-register access since the last reset; then one ``presetn`` (or ``rst_n``) of the minimum length and a read of ``ERROR``, which must give 0x1 after ``presetn`` and 0x0 after ``rst_n`` for the first, and 0x0 for the second.
     - R6, B1; Resets

Throughput
~~~~~~~~~~

The measured runs print ``FIGURE NAME N`` with N = 1000 times the positions
delivered, over 2 lanes times the cycles from the first beat taken to the
last result beat, both counted. The workload's figure is
``lane_step_permille``, which sign-off reads as
``bench_lane_step_permille``. The runs also print the cycles in which the
coefficient bus stalled and the result bus was idle.

That window includes the time to fill and drain the lanes. For the
sequence of ``ring_wrap`` this costs about 1,500 cycles, because the last
32x32 block must be walked and sent before the 4x4 blocks behind it, so
even a lane that never waits would stay near 800 permille over six
repeats. ``ring_wrap`` therefore also prints ``ring_wrap_steady_permille``,
the result beats per cycle between the last result of the first repeat and
the last result of the fifth, and judges that figure.

Status on the RTL
-----------------

All runs pass on the RTL. Run one after another on the bench that
sign-off builds, the 12 runs took 41.8 s and the two extra runs of the
saturation script 2.9 s (44.7 s in all, with a synthesis running beside
them), and the two reset runs take 0.4 s each in ``make extra-bench``, so
together they are over the 40 s that the bench should keep to. ``update_beats`` is the
longest at 14.3 s, because each of its ten table updates takes about
100,000 ``clk`` cycles of APB writes, and it is a locked case. The figures
are 908 permille for the workload, 979 in steady state for ``ring_wrap``
(788 over its whole window), 984 for ``small_blocks`` and 542 for
``saturation``.

Sign-off's mutant check was run in three draws on the release 1.5.1 RTL
and bench (a fresh clone of e1ed959):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - draw
     - all modules
     - control
     - survivors
   * - default
     - 29 of 30 (28 by the design's bench alone)
     - 20 of 20, 2 proved equivalent
     - 9 (design review H4); 21 is caught by ``end_sums``
   * - ``--seed 2``
     - 27 of 30, 1 set aside
     - 19 of 20
     - 12, 20, 26 and control 109 (design review V4, V5, V6, V8)
   * - ``--seed 3``
     - 28 of 30 (27 by the design's bench alone)
     - 20 of 20
     - 17 and 23 (V7, V5); 28 is caught by ``traceback_start``

Every survivor left changes no transfer in any run (``make
survivor-compare``), and the design review gives for each why no input
reaches it. A release counts only the design's bench, so there the
default draw gives 28 of 30. The change of survivor 21 is then checked
as sign-off fault ``end_test_max_less_4`` instead.

Not covered
-----------

- A write of 1 to ``ERROR`` in the same ``clk`` cycle as an error event.
  The bench cannot place an APB write on a given ``clk`` cycle.
- ``STATUS.BUSY`` of one lane alone, and which lane gets a block. The
  distributor's choice is not visible at the ports.
- An access in the first cycle after a core reset is accepted with or
  without ``apb_pslverr``. Both are allowed.
- ``POSITION`` and ``STATUS.COMPLETE`` after a window has closed.
- ``scan_out`` is not checked, because the netlists that the same bench
  runs on have the chains stitched.
- The clock gates and the SRAM ports are seen only through the results.
  The RTL's own assertions cover them.
- ``+period_ns`` other than 1.000 and 1.111, and ``pclk`` other than
  10.003 ns.
- The reset runs apply each reset at one phase of ``pclk`` to ``clk``
  only, and count no ``ID`` access and no access refused with
  ``apb_pslverr`` in the parity, which the interface document leaves open.
  A reset after an odd count that ends in a ``PROB`` write is not run, and
  after ``rst_n`` the case with the write to ``ERROR`` reads 0 whether or
  not the write acted again.
- The extra runs are not run on the netlists. Sign-off's gate-level
  check runs the 12 runs of ``design.json`` on the synthesized and the
  final netlist, from three random starts and from all ones.

Revision 2: idle status
-----------------------

At release 1.2's commit (00253d1) the bench of revision 2 is a patch
(``eco/idle/tb.patch``) that make applies to a copy of the bench together with the RTL patch of the same
change. After release 1.2, ``tb/rdoq_tb.sv`` itself is the bench of
revision 2, and it is locked: it equals the patched copy byte for byte. It expects ``ID`` 0x5244_0002 and checks ``STATUS.IDLE`` (bit 3),
which is no longer a reserved bit. The bench counts the blocks in flight at
the ports, with the definition of the interface document, section Idle
status. The count is not used from a core reset until four cycles after it
and until the expected stream has restarted, nor while a frame-start first
beat is offered and not taken. Every run also reads ``IDLE`` on purpose in
the states below. The source and the sink hold their inputs steady during
such a read, because the core side samples ``IDLE`` at a cycle that you
cannot place from the ports. A run in which one of its reads could not be
made fails with ``IDLE never read`` and the state.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - rule
   * - IDLE and the other fields
     - A ``STATUS`` read with ``IDLE`` 1 has ``WINDOW``, ``PENDING`` and every ``BUSY`` bit at 0.
   * - IDLE against the count
     - Where the count did not change from the cycle before an access to its end, ``IDLE`` is 1 exactly when the count is 0.
   * - drain before a core reset
     - With the producer stopped and results taken, ``IDLE`` reads 1 within 200 ``STATUS`` reads, and by then every block whose beats were all taken has given all its result beats.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - reads of IDLE
   * - every run
     - 0 in each update window (the first holds only the frame-start block) and 1 at the end.
   * - ``sizes``
     - For each lone block of the first segment: 1 after the last result beat, 0 with the source stopped at half the beats, 0 with the block's last result beat held by ``res_ready`` low. After each 16x16 and 32x32 block, once the blocks before it have left: 0 while it walks alone. Each lane must be seen alone (one ``BUSY`` bit, no result offered during the read).
   * - ``tables``
     - 1 in the registers at rest, with ``ID`` 0x5244_0002.
   * - ``update_beats``
     - 0 with ``PENDING`` at the first poll of the late update.
   * - ``core_reset``
     - 1 after the first core reset in traffic, where the source waits for the read. The first segment ends with the drain and a core reset.
   * - ``apb_reset``
     - 0 after the first APB reset in traffic and after the APB reset in the window, and 1 through the sweep.
   * - ``both_resets``
     - 1 after the first reset of both in traffic (the source waits), through the sweep and after the staggered resets.
   * - ``framing``
     - 0 while a block is padded by 120 beats or more. 1 before and after the first stray beat, which is sent with nothing in flight.
   * - ``backpressure``
     - 0 with both lanes full.

Two assertions of the patched RTL cover the cycles that a read cannot
place: an idle block has no beat on its way from the distributor to a lane
(``idle_covers_beats``), and the distributor's spare entry is full only
behind a full head entry (``spare_behind_head``).

All 12 runs pass on the patched RTL, in 17 to 23 s together, and the
figures are unchanged (908, 979, 788, 984 and 544 permille). On release
1.1's RTL the patched bench fails, on ``ID`` in ``tables`` and on ``IDLE``
in ``sizes``. Each new check was seen to fail on a damaged copy of the
patched RTL:

.. list-table::
   :header-rows: 1

   * - damage
     - caught by
   * - ``IDLE`` stuck at 1
     - all 12 runs
   * - ``IDLE`` stuck at 0
     - all 12 runs, first by the count; the drain ends with ``IDLE still 0 after 200 STATUS reads``
   * - lane 1 left out of ``IDLE``
     - ``sizes``: a block walking alone in lane 1 reads ``IDLE`` 1 with ``BUSY`` 0x2
   * - lane 0 left out
     - 7 runs, ``sizes`` among them
   * - the merger's output buffer left out
     - ``sizes``: ``IDLE`` 1 with the last result beat held
   * - the distributor left out
     - all 12 runs, in the update window
   * - ``ID`` back to 0x5244_0001
     - ``tables`` and ``core_reset``
   * - the distributor's ``expect_first`` term left out
     - all 12 runs, by ``idle_covers_beats``
   * - the distributor's spare-entry term left out
     - not caught: the term is redundant, since the spare entry fills only behind a full head entry, which ``spare_behind_head`` asserts in every run

Note that ``STATUS.BUSY`` can read 0 while the last result beat of a block
is still held at the port, because a lane passes its beats to the merger.
On this RTL the distributor gives a lone block to lane 0, so lane 1 is
seen alone only with block 8 of ``sizes``, and a design that distributes
blocks otherwise can fail that read and need another sequence.

Not covered in revision 2: ``IDLE`` in the single cycle after a beat's or a
result's handshake, whose sample cycle cannot be placed from the ports (the
assertions above cover the distributor's side), and the race of a beat
taken after ``IDLE`` was sampled, which the interface document gives as a
loss.

Decisions where the documents leave room
----------------------------------------

- Interface document, section Table update: "The distributor holds that
  beat". The bench accepts the frame-start block's first beat being taken
  or not, and checks only that no later beat is taken before ``CLOSE``.
- Interface document, section APB registers: ``CTRL`` and ``PROB`` read
  as 0 without ``apb_pslverr``, and a write of 0 to ``CTRL`` changes
  nothing and has no error, since only a write of 1 to ``CLOSE`` is listed.
- Interface document, section Resets: "ends with apb_pslverr in the next
  cycle" is read as the cycle after the one in which the synchronized
  reset is first asserted on the ``pclk`` side. For ``presetn`` the same
  cycle must already have ``apb_pready`` low, so the access is dropped.
- ``POSITION`` is cleared by a core reset, because the core reset clears
  the cost generator, which counts the words.

Mutant draws and the release 1.5.1 run
======================================

Release 1.5.1 keeps layout-15 and adds verification. This record gives
the three draws of sign-off's mutant check on the new bench, the reasons
behind the survivors that stay, and the release run. Report lines are in
``runs/mutant_draws/signoff_excerpts.txt``.

Draws
-----

Before the new cases, the default draw left survivors 9 and 21, and
``--seed 2`` and ``--seed 3`` (run on c8cd7c7) each caught 27 of 30, with
19 of 20 and 20 of 20 in control logic. Two cases were added as an extra
bench of the same top, since the design's twelve runs are the locked
cases (the checks document, section Cases of the extra bench):

- ``end_sums`` puts end-of-block sums at MAX, MAX less 1 to 6, 8 and 16,
  and over MAX, and catches 21.
- ``traceback_start`` starts a traceback while its coefficient read waits
  behind row traffic, and catches seed 3's 28, a count of filled
  coefficient entries whose bit 1 is inverted at each update. On the
  mutated RTL it fails with ``BENCH FAIL: block 18 (size 0) result beat
  0``.

The draws were run again in a fresh clone of e1ed959, three at a time
with 5 threads each (about 8 minutes):

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - draw
     - before
     - after
     - control
     - survivors after
   * - default
     - 28 of 30
     - 29 of 30
     - 20 of 20
     - 9
   * - ``--seed 2``
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 12, 20, 26, 109
   * - ``--seed 3``
     - 27 of 30
     - 28 of 30
     - 20 of 20
     - 17, 23

Survivors that stay
-------------------

Each survivor that stays was written by hand as a patch in
``tests/cases/survivors/`` and compared with release 1.3's RTL on all 12
bench runs by ``make survivor-compare``. Every patch gave 0 differences in
88,959 coefficient beats, 86,372 result beats, 39,455 APB transfers and
188 ``STATUS`` values, in 70 s for all six. The comparison covers the
transfers of the bench and not every input, so the design review gives the
reason for each (findings H4 and V4 to V8):

- 9 and 12 clock one descriptor-queue entry with the inverted clock. The
  entry loads the same descriptor half a cycle early, and nothing reads it
  until at least 8 cycles later.
- 20 and 23 keep lane 1's clock gate open. The lane's registers hold by
  their own enables, so only power changes.
- 26 forms the lower candidate of an odd position as level minus 1 at
  level 0 too. Both states tie at a zero level and the trellis picks
  state 0, so the value is never selected.
- 17 holds bit 3 of the upper context's continuation cost at 1. Relief
  comes only where the lower position's class is 0, which always selects
  the lower context.
- 109 inverts bit 5 of the walk reader's row count at each decrement.
  From an even start, two such decrements equal a subtraction of 2, so the
  count still reaches 0 after the same number of reads.

``runs/mutant_draws/survivor_reach.py`` checks the last three over a wider
range than the bench, in about 3 s:

.. code-block:: text

   walk count: 129 reachable pairs from reset, 0 where the zero test differs
   upper continuation: 2097152 input combinations, relief through the upper context 0 times
   zero levels: 1851 blocks, 103305 positions before the end of block, 69931 of them at level 0, 0 of those in state 1
   survivor-reach: no survivor is reached

With ``--odd-load`` it adds an odd start count of 33, finds 1 pair where
the zero test differs, and fails.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a fresh clone of
4166dd7 with an empty build folder, in 77.9 min, beside other runs of the
project for part of the time (the final netlist's equivalence proof, the
checks in a shallow clone, and CI). The flow rebuilt the final
DEF ``90e43bc9`` byte for byte.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3706 s
   PASS  faults       1 of 1 items passed, 48 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdoq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   checks passed: check-scan check-reset check-slvt check-loop check-outline check-spares
   handoff-check: 5 passed, 0 failed
   pass rdoq.lef: 332 pins equal to the reference's in name, direction, use and layers (M5 M9)
   signoff: failed: none

A release counts the design's bench alone, so its mutant check caught 28
of 30 with survivors 9 and 21, as in release 1.5. The faults check planted
the change of survivor 21 and saw ``make extra-bench`` fail with
``BENCH FAIL: block 3``. Every figure of the report equals release 1.5's
release run but the RTL simulation time (36.6 s against 38.3 s). The
views equal release 1.5's byte for byte, except the SPEF's date line and
1,528 bytes of the GDS, whose geometry KLayout's layout comparison found
equal.

Not done
--------

- The extra runs are not run on the netlists.
- The bench's runs take 44.7 s one after another, over the 40 s that they
  should keep to, 41.8 s of it in the locked runs.
- The survivors that stay are answered by argument and by the comparison
  on the bench's runs, not by a proof over all inputs.

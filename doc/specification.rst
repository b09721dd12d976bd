rdoq specification
==================

``rdoq`` is the VP9 trellis coefficient optimizer of one encoder core. It
takes quantized blocks of 4x4 to 32x32 coefficients from the
transform-quantization partition, walks each block in reverse scan order
with a two-state trellis, and returns the chosen levels, their dequantized
values and the new end of block, in the order in which the blocks arrived.
Two lanes work side by side, each on whole blocks. A cost generator turns
each frame's token probabilities, written over APB, into the token costs
that the lanes read.

The block is one flat ASAP7 hard macro, clocked at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), in a die of 296.406 x 148.23 um. This document
states revision 2 of the function (``ID`` 0x5244_0002) as release 1.6
builds it, and the last section, Earlier releases, says how earlier
releases differed. The ports, beat layouts, registers, protocols and
resets are in the interface document. The reference model
(``model/rdoq_model.py``) follows the Function section exactly.

Function
--------

Notation
~~~~~~~~

A block has N positions k = 0 to N-1 in scan order. At position k the
input gives the level L_k, the residual r_k and the context code e_k (the
interface document, section Coefficient bus), and the block's descriptor
gives the size, plane, reference, context0, the multiplier m and the
steps. The step of position k is s_k, the DC step for k = 0 and the AC
step otherwise. ``abs`` is the magnitude, ``>>`` a right shift of a
non-negative number, and ``MAX`` is 2^26 - 1. ``sat(x)`` is ``min(x, MAX)``.

Candidates
~~~~~~~~~~

Each position has two candidate magnitudes: ``c0 = abs(L)`` and
``c1 = max(abs(L) - 1, 0)``. A position with L = 0 has two equal
candidates. The trellis state at a position is the index of its candidate
(0 or 1).

Tokens
~~~~~~

.. list-table::
   :header-rows: 1

   * - magnitude
     - token
     - index t
     - extra bits
     - energy class
   * - end of block
     - EOB
     - 0
     -
     -
   * - 0
     - ZERO
     - 1
     - 0
     - 0
   * - 1
     - ONE
     - 2
     - 0
     - 1
   * - 2
     - TWO
     - 3
     - 0
     - 2
   * - 3
     - THREE
     - 4
     - 0
     - 3
   * - 4
     - FOUR
     - 5
     - 0
     - 3
   * - 5, 6
     - CAT1
     - 6
     - 1
     - 4
   * - 7 to 10
     - CAT2
     - 7
     - 2
     - 4
   * - 11 to 18
     - CAT3
     - 8
     - 3
     - 5
   * - 19 to 34
     - CAT4
     - 9
     - 4
     - 5
   * - 35 to 66
     - CAT5
     - 10
     - 5
     - 5
   * - 67 and more
     - CAT6
     - 11
     - 14
     - 5

A non-zero magnitude also pays its sign and extra bits at 16 units each:
``side(c) = 16 * (1 + extra bits)`` for c > 0, and 0 for c = 0.

Context, band and cost row
~~~~~~~~~~~~~~~~~~~~~~~~~~

The token at position k is coded in context ``ctx_k``. For k = 0 it is
context0 from the descriptor. For k >= 1 it depends on the candidate
chosen at position k-1:

``ctx_k(a) = (1 + e_k + class(candidate a at k-1)) >> 1``

The two candidates at k-1 differ by at most one energy class, so their
contexts differ by at most one and lie in one pair of adjacent contexts.
The pair's lower context is ``base_k = min(ctx_k(1), 4)`` for k >= 1 and
``base_0 = min(context0, 1)``; the slot of state a is
``slot_k(a) = ctx_k(a) - base_k`` (0 or 1), and at position 0 it is
``context0 - base_0``.

The band of position k follows VP9. For 4x4 the bands of positions 0 to 15
are 0 1 1 2 2 2 3 3 3 3 4 4 4 5 5 5; for the larger sizes they are
0 1 1 2 2 2 3 3 3 3 4 4 4 4 4 5, and 5 from position 16 on.

Each (size, plane, reference) has a table of 27 cost rows. Row ``base``
(0 or 1) serves band 0; row ``2 + 5 * (band - 1) + base`` serves bands 1
to 5. Its SRAM address is ``27 * g + row`` with
``g = 4 * (size mod 2) + 2 * plane + reference``, in cost SRAM A for sizes
0 and 1 and in cost SRAM B for sizes 2 and 3. Addresses 216 to 255 are
unused. A row holds both contexts of its pair:

.. list-table:: Cost row
   :header-rows: 1

   * - bits
     - field
   * - 10t+9 : 10t
     - cost of token t (0 to 11) in the lower context (slot 0)
   * - 120+10t+9 : 120+10t
     - cost of token t in the upper context (slot 1)
   * - 247:240
     - continuation cost of slot 0
   * - 255:248
     - continuation cost of slot 1

Token costs
~~~~~~~~~~~

Costs are in 1/16 bit. The cost of a tree branch with probability p
(1 to 255, in 1/256) is ``LOG[p] = round(16 * log2(256 / p))``, rounded
half up, and ``LOG[0]`` is 128. The 256 entries, row by row from p = 0:

.. code-block:: text

    128 128 112 103  96  91  87  83  80  77  75  73  71  69  67  65
     64  63  61  60  59  58  57  56  55  54  53  52  51  50  49  49
     48  47  47  46  45  45  44  43  43  42  42  41  41  40  40  39
     39  38  38  37  37  36  36  35  35  35  34  34  33  33  33  32
     32  32  31  31  31  30  30  30  29  29  29  28  28  28  27  27
     27  27  26  26  26  25  25  25  25  24  24  24  24  23  23  23
     23  22  22  22  22  21  21  21  21  21  20  20  20  20  19  19
     19  19  19  18  18  18  18  18  17  17  17  17  17  17  16  16
     16  16  16  15  15  15  15  15  15  14  14  14  14  14  14  13
     13  13  13  13  13  12  12  12  12  12  12  12  11  11  11  11
     11  11  11  10  10  10  10  10  10  10   9   9   9   9   9   9
      9   9   8   8   8   8   8   8   8   7   7   7   7   7   7   7
      7   7   6   6   6   6   6   6   6   6   5   5   5   5   5   5
      5   5   5   4   4   4   4   4   4   4   4   4   3   3   3   3
      3   3   3   3   3   3   2   2   2   2   2   2   2   2   2   2
      1   1   1   1   1   1   1   1   1   1   1   0   0   0   0   0

With each probability pn first read as 1 when it is 0, write
``Z(n) = LOG[pn]`` for the 0 branch of node n and ``O(n) = LOG[256 - pn]``
for its 1 branch. The costs of one context are:

.. list-table::
   :header-rows: 1

   * - cost
     - sum
   * - continuation
     - O(0)
   * - EOB
     - Z(0)
   * - ZERO
     - O(0) + Z(1)
   * - ONE
     - O(0) + O(1) + Z(2)
   * - TWO
     - O(0) + O(1) + O(2) + Z(3) + Z(4)
   * - THREE
     - O(0) + O(1) + O(2) + Z(3) + O(4) + Z(5)
   * - FOUR
     - O(0) + O(1) + O(2) + Z(3) + O(4) + O(5)
   * - CAT1
     - O(0) + O(1) + O(2) + O(3) + Z(6) + Z(7)
   * - CAT2
     - O(0) + O(1) + O(2) + O(3) + Z(6) + O(7)
   * - CAT3
     - O(0) + O(1) + O(2) + O(3) + O(6) + Z(8) + Z(9)
   * - CAT4
     - O(0) + O(1) + O(2) + O(3) + O(6) + Z(8) + O(9)
   * - CAT5
     - O(0) + O(1) + O(2) + O(3) + O(6) + O(8) + Z(10)
   * - CAT6
     - O(0) + O(1) + O(2) + O(3) + O(6) + O(8) + O(10)

Each token cost saturates at 1023 (no sum can exceed 896). The
continuation cost is at most 128 and is stored in 8 bits.

VP9 codes the end-of-block decision only after a non-zero token. A token
that follows a ZERO token therefore pays its cost less the continuation
cost of its context, and no block may end right after a ZERO token.

Rates
~~~~~

At step k >= 1, for state a at position k-1 and state b at position k,
with ``sigma = slot_k(a)``:

``R(a, b) = cost[sigma][token(c_b)] + side(c_b) - (c_a at k-1 is 0 ? cont[sigma] : 0)``

and the end of block after position k-1 costs ``cost[sigma][EOB]``. At
position 0, with sigma the slot of context0, ``R0(b) = cost[sigma][token(c_b)] + side(c_b)``
and an empty block costs ``cost[sigma][EOB]``. The rate of any of these
is scaled by the multiplier: ``S(x) = (x * m + 128) >> 8``.

Distortion
~~~~~~~~~~

The error of candidate c at position k is ``err = r_k + (abs(L_k) - c) * s_k``,
so candidate 0 has ``r_k`` and candidate 1, when abs(L_k) > 0, has
``r_k + s_k``. The distortion is the error squared, scaled by the block's
shift d and rounded: ``D(c) = (err^2 + h) >> d`` with ``h = 2^(d-1)`` for
d > 0 and 0 for d = 0.

The shift keeps a 32x32 block at the largest step below 2^26, keeps full
precision at small steps, and lets the multiplier hold any practical
Lagrangian in 16 bits. With w the bit length of the larger of the two steps
(1 to 11), ``d = max(0, 2w - 12)``. The multiplier is given by the partition
in the same shifted units: a rate of x (in 1/16 bit) weighs ``x * m / 256``
distortion units, that is ``m = 16 * lambda / 2^d`` for a Lagrangian lambda
in squared coefficient units per bit.

The shift follows from three bounds. An error is below twice the step, so a
distortion is below ``2^(2w + 2 - d)``, which is 2^14 units whenever d is
positive; 1,024 positions of a 32x32 block then stay below 2^24, with the
rest of the range left for the rates. A lambda of up to 0.3 step squared a
bit gives ``m < 4.8 * 2^(2w - d)``, below 19,661 for every step. At steps
up to 63 the distortion is exact, and at step 1,828 one unit is 1,024
squared units, so a half-step error still counts 816 units.

End of block
~~~~~~~~~~~~

A block may end after position k-1 only if the candidate chosen there is
not 0 and every position from k on has abs(L) at most 1, so that zero is a
candidate there. ``eobok_k`` is that second condition. The distortion of
zeroing the positions from k on is
``Zsum_k = sat(Zsum_(k+1) + Dz_k)``, with ``Zsum_N = 0`` and ``Dz_k`` the
distortion of the zero candidate at k (candidate 0 when L_k is 0,
candidate 1 when abs(L_k) is 1).

Trellis
~~~~~~~

``P_k(b)`` is the best cost of positions k to N-1 with state b at k,
without the rate of the token at k (which depends on k-1). Walking from
k = N-1 down to 0:

1. Start: ``P_(N-1)(b) = MAX`` if c_b at N-1 is 0, else ``D(c_b)``.
2. Step k (k = N-1 down to 1), for each state a at k-1:

   * option 0 and 1 (continue to state b at k):
     ``sat(P_k(b) + sat(D_(k-1)(c_a) + S(R(a, b))))``
   * option 2 (end of block after k-1): if allowed,
     ``sat(D_(k-1)(c_a) + S(cost[sigma][EOB]) + Zsum_k)``, summed with
     saturation left to right; else ``MAX``
   * ``P_(k-1)(a)`` is the smallest option; among equal options the lowest
     number wins.

3. Step 0 (the decision): options ``sat(P_0(b) + S(R0(b)))`` for b = 0, 1,
   and option 2, the empty block, ``sat(S(cost[EOB]) + Zsum_0)`` if
   ``eobok_0``, else ``MAX``; the lowest number wins among equals.

A block of N positions takes N steps: steps N-1 to 1 and the decision. At
each step k the survivor nibble holds the chosen option of state 0 in bits
1:0 and of state 1 in bits 3:2; the decision stores its option in bits 1:0
and 0 in bits 3:2. Step k's nibble goes to bits ``4*(k mod 16) + 3 : 4*(k mod 16)``
of survivor row ``k div 16`` of the block.

A step is saturated when a new path metric that some allowed path reaches,
or the chosen total of the decision, equals MAX. A state that no allowed
path reaches (a zero candidate at position N-1, say) holds MAX without
counting. The model counts saturated steps; the sustained workload has
none.

Traceback and results
~~~~~~~~~~~~~~~~~~~~~

The traceback starts from the decision. Option 2 gives ``eob = 0``.
Otherwise the state at position 0 is the option, and for k = 1 to N-1 the
option of step k for the state at k-1 gives the state at k, until option
2 gives ``eob = k``. A block that never takes option 2 has ``eob = N``.

For position k < eob the level is ``sign(L_k) * c_state``; from eob on it is
0. The dequantized value is the level times s_k, and for 32x32 it is
halved and taken towards zero. ``last_coded`` is 1 at position eob - 1,
and ``last`` at position N - 1.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - job
   * - input distributor
     - 1
     - registered skid buffer on the coefficient bus; framing and descriptor checks; gives each whole block to the lane with the fewest steps not yet walked, skipping a lane whose descriptor queue is full or whose coefficient ring has no free row; order FIFO of lane numbers; holds a frame-start block for the table update
   * - coefficient buffer
     - per lane
     - 256x256 SRAM as a ring of 256 rows of 8 words; write assembly register of 4 beats; descriptor queue of D blocks; one port shared by row writes, walk reads and traceback reads
   * - branch-metric pipeline
     - per lane
     - reads words in reverse scan order, forms the candidates, tokens, classes, band and row address, reads one cost row a step, selects the rates, scales rate and distortion, and accumulates Zsum
   * - trellis
     - per lane
     - two-state add-compare-select with the end of block as a third option, 26-bit saturating path metrics; packs the survivor nibbles 16 steps to a row
   * - traceback
     - per lane
     - starts when its block's walk ends; follows the survivors from position 0 forward at two positions a cycle, rereads the words and writes two results a cycle into its result buffer
   * - survivor memory
     - 1
     - 256x64 SRAM as two rings of 128 rows, one a lane, N/16 rows a block; one port shared by four streams
   * - output merger
     - 1
     - takes blocks in the order FIFO's order, looking one block ahead so that a lane change costs no cycle; registered skid buffer on the result bus
   * - cost generator
     - 1
     - converts each context's probabilities as its third word arrives, keeps the previous context's costs, and writes each row into the matching cost SRAM of every lane
   * - APB interface and crossing
     - 1
     - APB3 slave in ``pclk``, request and acknowledge crossing into ``clk``, four reset synchronizers

A lane takes a new block while its descriptor queue has a free entry and
its coefficient ring has a free row. The block's rows are then written as
rows come free, and the distributor holds ``coef_ready`` low while the
lane waits for one. The traceback frees each coefficient ring row and each
survivor row as soon as it has reread it, and frees the block's descriptor
entry when its last result enters the result buffer. A walk starts only
when the survivor ring has room for the whole block, so the walk never
stalls. Waiting for room for the whole block in the coefficient ring would
cost a fifth of the throughput, because a lane would then idle while it
drains towards the 1,024 free words of a 32x32 block, and freeing the
survivor rows only at the end of each traceback costs a tenth.
The result buffer must be deeper than the traceback pipeline by the
credit return, or the traceback stalls on its own buffer.

Trellis step
~~~~~~~~~~~~

A step must close in one cycle, because the next path metric is the
saturated sum that the step chooses. The last stage of the branch-metric
pipeline therefore forms, for each state, every term of the step that
depends on the branches alone, and registers it with them:

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - branch 0 and branch 1
     - ``D_(k-1)(c_a) + S(R(a, b))`` for b = 0 and 1 (25 bits, never saturated)
   * - branch gap
     - branch 1 less branch 0
   * - end gap b
     - the end option less branch b, or MAX where the end option is MAX
   * - late value
     - the start value in a start cycle, else the end option

The distortion is common to both branches and the end option, so it drops
out of every difference, and each term takes one adder of the stage's own
operands. The ACS then compares on two or three operands. State 0 is no
worse than state 1 when ``P(1) - P(0) + gap >= 0`` or
``P(1) + branch 1 >= MAX``, because ``sat(x) <= sat(y)`` holds exactly when
``x <= y`` or ``y >= MAX``. State b is no worse than the end when
``P(b) <= end gap b``; a total that reaches MAX is no better than an end of
MAX, which an end gap of MAX covers. The select is one-hot over the two
saturated totals and the late value, and a start cycle forces the late
value, so the start is loaded without a select of its own.

``make acs-proof`` proves the ACS with these terms equal to release 1.3's
ACS, start load included, for every value of its 185 input bits. Its
self-test refuses a copy without the second condition above, which takes
state 1 where both totals saturate, and a copy whose end test compares
against MAX less 4.

The descriptor queue depth D is set by the cycle model
(``model/cycle_model.py``) on the sustained workload and on the sequence of
one 32x32 block followed by 64 4x4 blocks, and is 64. The sequence sets
it: while the 32x32 block holds the head of the result order, the small
blocks behind it stay queued, and the two queues must together hold most
of them. With D = 64 the model gives 0.937 steps per lane per cycle on the
sustained workload and 0.943 on the sequence (run record Cycle model of
the lanes), against the 0.85 that the block must sustain on the workload.
The sustained workload is 400 blocks, each 4x4, 8x8, 16x16 or 32x32 with
probability 40%, 30%, 20% and 10%, sent back to back with ``res_ready``
high; the cycle model draws 10,000 blocks of the same mix.

The walk of a lane takes one step a cycle. Consecutive blocks follow each
other with no bubble: the cycle in which the decision of one block is made
also starts the next block's path metrics. The trellis loop is the
26-bit add, the three-way compare and the survivor select; the rates,
multiplications, distortions and Zsum are computed in the branch-metric
pipeline ahead of it.

Idle status
~~~~~~~~~~~

``STATUS.IDLE`` (interface document, section Idle status) is the AND of
three terms:

.. list-table::
   :header-rows: 1

   * - term
     - covers
   * - distributor: ``head_valid`` and ``spare_valid`` low, ``expect_first`` high
     - a partial block, a held frame or misplaced-start beat, the update window, a block being padded
   * - no lane busy
     - a block from its first beat in the lane to its last result beat taken by the merger
   * - merger: output buffer empty (``res_valid`` low)
     - result beats after they leave the lane, under back-pressure too

A block's beat in the distributor's output register is covered by
``expect_first``, which falls with the first beat and rises only after the
last, and the lane's queue holds the block from the cycle after its first
beat, so no cycle of a block falls between the terms. The order FIFO and
the merger's current block need no term, because each of their blocks is
still held by its lane or in the output buffer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - organization
     - use of the port
   * - coefficient buffer, one a lane
     - ``fakeram7_256x256``
     - ring of 256 rows of 8 words (2,048 positions)
     - write 1 row in 4 cycles while a block arrives, walk read 1 in 8, traceback read 1 in 4: at most 5/8
   * - cost SRAM A, one a lane
     - ``fakeram7_256x256``
     - 216 rows for sizes 0 and 1
     - 1 read a step; written only by the cost generator
   * - cost SRAM B, one a lane
     - ``fakeram7_256x256``
     - 216 rows for sizes 2 and 3
     - as A
   * - survivor memory, shared
     - ``fakeram_256x64``
     - two rings of 128 rows, N/16 rows a block
     - each lane writes 1 row in 16 steps and reads 1 in 8: at most 3/8

The design assumes that a write replaces the whole row, that read data is
valid only in the cycle after the read and may change after it, and that
the contents survive both resets. Every row read is captured in a register
in the cycle after the read. The kit's models merge a write with the old
row and give unknown data after a cycle with the chip enable low, so the
project's own models (``tb/models/``) stand in for both macros in
simulation. Every SRAM sits behind a wrapper module. The macros have
typical timing only, so every figure that rests on them is an estimate.

Clocks, resets and test
-----------------------

``clk`` runs everything but the APB slave and its side of the crossing,
which run on ``pclk``. Each lane has one clock gate, a wrapper around the
kit's integrated clock gate with its test enable on ``scan_en``. Its
enable is high while the lane holds a block (from the cycle the
distributor assigns it until its last result beat has left the lane),
while the core domain is in reset, and while the update window is open.

Register banks that load seldom have clock gates of their own, the same
wrapper with its test enable on ``scan_en``. Each gate's enable is exactly
the load condition of the registers behind it, so a bank behind a closed
gate holds its value as it would with a load enable, and the block behaves
at its ports as without the gates, cycle by cycle. The lane gates stay
above the bank gates in the lanes, and no gate stands in front of an SRAM.

.. list-table::
   :header-rows: 1

   * - bank
     - gates
     - registers behind each gate
     - enable
   * - descriptor queue entry
     - 64 a lane
     - 48 (one descriptor)
     - a block's first beat enters the lane with the write pointer at this entry
   * - result buffer entry
     - 4 a lane
     - 97 (one result beat and its last flag)
     - a result beat is written with the write pointer at this entry
   * - cost generator lookup stage
     - 1
     - 13
     - the word sequencer converts (state ``CONVERT``)
   * - cost generator log stage
     - 1
     - 13
     - the lookup stage holds a branch
   * - cost generator token cost
     - 12 (one a token)
     - 10
     - a word of a new row starts, or a branch cost adds to this token
   * - cost generator continuation cost
     - 1
     - 8
     - the first node's second branch leaves the log stage
   * - cost generator previous row
     - 1
     - 128
     - the third word of a context finishes

None of the gated registers has a reset, so a gate that is closed during a
reset cannot keep a register from its reset value. Every register that
decides whether a bank is read (the queue's pointers and counts, the result
buffer's count, the word sequencer) is reset and ungated. In shift,
``scan_en`` opens every gate, so every flop shifts. The gate latches its
enable while its clock is low, and the timer checks the enable against the
gate's clock edge like a register input.

Each reset input passes a two-flop synchronizer into each clock domain.
The ``clk`` side of the crossing is cleared by the ``clk`` copies of both
resets, and starts no request while either holds it, and the ``pclk``
side by the ``pclk`` copies. ``coef_ready`` and
``res_valid`` are gated with the ``clk`` copy of ``rst_n``. The minimum
length of each reset, 4 cycles of ``pclk`` and 8 of ``clk``, covers the
synchronizers (3 cycles), one full cycle of the slower clock with both
sides of the crossing in reset, and the clock gates, which open in the
first cycle of reset.

Full scan uses the kit's scan flops (``SDFH``, output QN, so the chains
invert), swapped in after the floorplan, stitched by location after
global placement, and stitched again along the clock tree once it is built,
so that nearly every hop joins two flops on one clock leaf and needs no
hold buffer. K = 8 chains: chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``pclk`` flops, the spare flops included, and no chain ends on
a synchronizer's first stage. Each chain ends in a buffer beside its last
flop, which drives the wire to the scan output, because that flop can sit
far from the port and its QN also drives logic. Where the port path that
the tree stage keeps from the first stitch holds an odd number of
inverters, the chain ends in an inverter instead, so that every chain
inverts by its length alone. In ``shift`` both clocks run at 10 ns with
``scan_en`` at 1. The flow's constraints leave ``scan_en`` free, so that
the flow sees the shift paths through the clock gates and repairs their
hold; only the sign-off modes hold it by case analysis.

Sizing
------

The lane count is the parameter ``LANES`` (1 to 3, 2 planned). The bus
carries two words a cycle, the peak of two lanes, so three lanes cannot
raise the throughput and one lane halves it. The 0.85 steps per lane per
cycle holds for two lanes. One lane gives 0.992 and three lanes give
1.282 steps a cycle in all on the sustained workload, against 1.817 with
two: with three lanes each survivor ring holds 85 rows, and walks wait for
room in it (run record Throughput and cycle figures of the interface). The
trial synthesis counted cells at each lane count, and its run record gives
the figures.

Floorplan
---------

The outline is a 2:1 rectangle, long edge horizontal, that fits the
chip's slot of at most 43,944 um2. The largest such die on the site grid
is 296.406 x 148.23 um (43,936.3 um2), and the core, 2.16 um inside it on
every side, is 292.086 x 143.91 um (42,034.1 um2). The margin and the
macro grid of 2.16 um are multiples of both the row height and the M4
pitch, so that macro pins land on tracks. The macros take 17,460.2 um2 and
the placed logic about 10,500 um2, so together they fill about 67% of the
core, and the floorplan starts at that utilization, a consequence of the
slot. At 53% the core would leave only about 4,800 um2 for cells.

The six 84 um macros stand in one row along the north edge, lane 0 to the
west and lane 1 to the east as mirror images. Each macro's pins are on one
vertical edge on M4, so each is mirrored to face its pins into a channel
that opens south into the lane's logic band. In each lane, cost SRAM A
stands at the outer edge and shares a 24 um channel with cost SRAM B, and
B stands back to back with the coefficient buffer, whose pins face the
centre. The gap between the two coefficient buffers is 44.54 um, which
holds their two 12 um channels and a 20 um centre column. The wide
registers and selects sit in the channels next to the pins. Under the row
the logic band is 58.32 um deep, and the logic fills about 43% of the
rows outside the macros and their 2 um halos, so placement runs at a
density of 0.6.

The survivor SRAM sits in the south band at the centre, between the two
trellises, facing its own 12 um channel. It stands 4.32 um off the core's
south edge, so that 8 um of rows lie between its halo and the row's for
the wires that cross from one lane's half to the other. The APB interface
and the cost generator sit in the centre gap under the north pins, and the
distributor and the merger at the centre of the south edge, under the bus
pins, which follow the pin order in the interface document. The signal
pins are on M5.

Signals route on M1 to M7. M8 and M9 carry only the power mesh, and the
supply pins are on M9. Static IR drop stays within 3% a rail, with
2.23 mW for each 256x256 SRAM and 0.67 mW for the 256x64, their power at
1.0 GHz.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a change of a few registers and
a few tens of gates can later be made in the metal layers alone. They stand
in groups of about 4.7 x 0.54 um, and the spare stage places them by a rule
that it applies to the placed layout, so that the groups follow the
placement wherever it puts the units. A site is the point at the middle of
a group's lower edge. It is free when a box of 8 x 3 um around it
(``SPARE_REACH_X`` and ``SPARE_REACH_Y`` on either side) lies inside the
core, clear of every macro's halo and of every other group's box. Sites are
tried every 0.54 um across and every row up.

The rule has two steps:

#. Each of the 20 units has a register region, the bounding box of its
   registers' centres, as the spare check takes it. Taken from the
   smallest region to the largest, each region gets groups until it holds
   two (``SPARE_UNIT_GROUPS``) whose centres lie at least 1.08 um
   (``SPARE_MARGIN``) inside it. Groups already placed for a smaller region
   count. The registers of the unit are split in two halves along the
   longer side of the region. A new group goes to the free site, with its
   centre in the shrunk region, nearest the median of one half: the
   western or southern half when the region holds no group yet, and
   otherwise the half whose median lies farthest from the groups inside.
#. The core is divided into the whole number of cells nearest to a pitch
   of 25.2 x 27 um (``SPARE_PITCH``), which is 12 x 5 cells of
   24.34 x 28.78 um on the core above. Every cell that holds no group
   centre gets one group at the free site nearest its centre, if the cell
   has a free site.

Every step of the rule reads only the placed layout and the settings, so
the spare check computes the same sites again from the placed DEF. The
rule meets the check's requirement of two groups in each unit's region for
any placement in which every region, shrunk by the margin, still holds a
free site: the groups are put there by construction, and legalization
moves a group by at most 0.30 um, well within the margin. If a region
holds no free site, the spare stage stops and names the unit. The fill
step depends on the placement only through the cells that the first step
has already served, so the number of groups stays close to the number of
cells with room for a group. On layout-16's placement the rule gives 45
groups (13 for the units' regions and 32 to fill), 855 cells or 1.5% of
the placed cells, in the spare check of the record run of 6a681de. The
rule's self-test (``make spares-rule-selftest``), run on that placement
moved by 0.54 or 1.08 um in any direction, mirrored, or scattered by up to
2.16 um, gives 43 to 45 groups with two or more in every region (CI on
aade001). The largest distance from a register to the nearest group is
about 38 um, which is a few gate delays of wire at the slow corner.

Each group holds the cells below, 18
spares and the tie cell that ties their inputs.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - use in a change
   * - ``inv``
     - ``INVx2``
     - 2
     - polarity, select of a mux
   * - ``buf``
     - ``BUFx2``
     - 2
     - delay, fanout
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small function
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - enables, set and clear terms
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - compare, parity, inversion under control
   * - ``ao22``
     - ``AO22x1``
     - 1
     - two-input mux with an ``inv`` on the select
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - a new constant
   * - ``flop``
     - ``SDFHx1``
     - 3
     - a new register
   * - tie
     - ``TIELOx1``
     - 1
     - holds the spares' inputs low

A spare is named ``spare_NN_KIND_I`` (group NN, index I), its tie cell
``spare_NN_tie`` and the tie net ``spare_NN_low``. Every input of a spare is
on the tie net and every gate output is open. The spares are placed after
global placement, then fixed, and the gates and the tie nets are marked
dont_touch, so that repair, resizing and fill leave them alone. The layout
tool refuses to rewire a cell that is marked dont_touch, so a change must
clear the mark of each spare that it uses.

A spare flop is a scan flop like every other register. Its D is tied low,
its clock is the ungated clock of its region, and its scan enable is that
of its nearest register. It joins the scan chains when they are stitched
along the tree, and is marked dont_touch from then on. A register built from
a spare is therefore scannable without a change to the chains: a change
rewires D and adds loads to QN, which already drives the next scan input.
A group's flops take the clock domain with the most registers within one
pitch around its site. A domain that wins no group takes the group nearest
the centre of its registers. On layout-16's placement, ``spare_44``, the
northernmost group at the centre of the core, takes ``pclk`` and the
others take ``clk``. A new register that must follow a lane's clock gate
takes the gate's enable in logic, with the ``ao22`` as a hold mux.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change of function after release is made as an ECO on the released
database, in the metal layers alone. The RTL, testbench, model and flow
scripts of the release stay as they are, so that ``make`` still rebuilds
the released database byte for byte, and the ECO's make target stops
unless the rebuilt start database has the released SHA-256. The change
itself is kept in one folder under ``eco/``:

- patches to the RTL, the testbench, the model and ``design.json``, which
  make applies to a copy under ``build/``. The patched RTL is synthesized
  as the ECO's reference netlist, against which sign-off proves the ECO
  layout.
- a script of netlist edits that maps the logic difference onto spare
  cells by hand, with the reason for each spare chosen, and rewires pins of
  base cells. No base cell is added, removed, moved or resized.
- a make include and its own sign-off configuration with the same locked
  limits, a ``[frozen]`` table on the released database and goals that
  bar any base cell change and bound the rerouted nets.

The router takes only the nets that an edit touches. Every other net is
held as special wiring in a scratch database, the touched nets are routed
on M2 to M4, and their wiring is spliced into the released DEF, so that
no other wire moves. A net that lost a pin is routed anew, and a net that
only gained pins keeps its wires. Setup and hold of the new paths are met
by the choice of spares, spare buffers and routing alone. Release 1.2
made revision 2's ``STATUS.IDLE`` (section Idle status) in this way, as
section Earlier releases states.

Timing
------

The core clock runs at 1.0 GHz (1,000 ps) at the slow corner, SS, 0.63 V,
100 C, and hold is met at SS and FF. Setup
uncertainty is 33 ps on ``clk`` and 300 ps on ``pclk``, hold uncertainty
10 ps, and the on-chip variation derate 5% early and late on cells and
nets (10% on the SRAMs, which have a typical view only). The transition on
the clock paths of both clocks is at most 60 ps. Port delays are 445 ps on
the coefficient and result buses and 5.0 ns on APB, counted from the mean
clock arrival at the port registers. An external delay is the neighbour's
clock-to-output and wire, which does not shrink with the period, so the
block's own share of a bus path is 1,000 - 445 - 33 = 522 ps.

Every path from a path-metric or survivor register to one, and every path
from the ACS term registers into the path metrics, must have positive
setup slack at SS with OCV, with no timing exception on it.

LVT is the base cell flavour. SLVT is used on the loop and the worst
paths, at most 25% of the cells. Each lane's ACS cone, the fan-in of its
path-metric registers back to the registers that feed it, is SLVT and
placed in a region of its own. Every cell on the worst path into an
endpoint with less than 50 ps after the first placement is SLVT too.

Synthesis keeps no margin of its own and its estimate has no clock skew,
so it builds for a late derate of 10%, 5% over the layout's. At 1,000 ps
the rate products, the dequantization products and the ACS then close in
one cycle each, so the pipeline needs no stage beyond those above, and the
latency is that of the interface document.

Power
-----

The block's own power (``power_mw`` less ``macro_power_mw``) at TT, over
the sustained segment of the workload run, must stay within 24.872 mW,
the figure that the chip budgets for the block. The segment runs from the
workload's first beat taken to its last result beat, 96,034.5 to
136,546.5 ns of the run (40,512 cycles). The SRAMs are left out because
their Liberty charges clock energy on every edge, whatever the chip enable
does.

Earlier releases
----------------

Every release up to 1.4 had the first outline: a die of 331.344 x
165.78 um (54,930.2 um2) and a core of 327.02 x 161.46 um that started at
53% utilization. Releases 1.0 to 1.3 ran ``clk`` at 1.111 ns (900 MHz),
so a bus path left the block 1,111 - 445 - 33 = 633 ps, and the IR-drop
analysis took 2.0 mW for each 256x256 SRAM and 0.6 mW for the 256x64.
Their ACS compared the options on differences of three or four operands
(path metrics, branch metrics and the end option), formed in the step's
own cycle beside the sums. ``make acs-proof`` proves the ACS above equal
to that one, as release 1.3 (commit dedae05) holds it. Every release
before 1.6 started a core-register request while a reset held the APB
crossing, so an APB reset after an odd number of core-register accesses
acted the last one again (design review B1).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - release
     - commit, layout
     - difference from release 1.6
   * - 1.0
     - e142330, layout-9
     - Revision 1 (``ID`` 0x5244_0001, ``STATUS`` bit 3 reads 0), the RTL of the freeze at a0bbadc. No spare cells and no bank clock gates. The constraints stated no clock-path transition, and each chain's last flop drove the wire to its scan output.
   * - 1.1
     - 9d91dd2, layout-11
     - Release 1.0's RTL with 64 spare groups (1,216 cells) on a fixed grid of 21.6 x 24.3 um whose origin was fitted to one placement. Each chain ended in a buffer, and the clock paths were limited to 60 ps.
   * - 1.2
     - 00253d1, a metal-only ECO on layout-11
     - Revision 2 made in the metal layers alone, with seven spare gates and five rewired base pins. Each term of ``IDLE`` (section Idle status) already had a register or a gate in the base. The sources stayed those of revision 1, and the change was a patch in ``eco/idle``.
   * - 1.3
     - dedae05, layout-13
     - Revision 2 in the sources with the bank clock gates, and spare groups placed by the rule (67 groups, 1,273 cells). The power goal was set here, at 90% of release 1.2's 27.636 mW over the same cycles.
   * - 1.4
     - 9831363, layout-14
     - The function, clock and ACS of release 1.5 in the first outline. The survivor SRAM stood 10.8 um off the core's south edge and placement ran at a density of 0.5. Only the ACS cones went to SLVT after the first placement. Every chain ended in a buffer, and the rule gave 64 groups (1,216 cells) with 13 x 6 fill cells.
   * - 1.5, 1.5.1
     - 99b8f6c and 4166dd7, layout-15
     - The outline, flow and settings of release 1.6 with the request start above. Release 1.5.1 added verification only.

On revision 2's placement in the first outline, release 1.1's grid leaves
the core registers without a group when the cells move 1.08 um south, and
114 of its 120 origins on a 2.16 um step leave some region short of two
groups. On layout-16's placement that grid fails as placed, and so do all
120 origins (the rule's self-test on the placed layout, CI on aade001).

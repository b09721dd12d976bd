Interface of the rdoq block
===========================

This document gives what you see at the ports and registers of ``rdoq``:
the signals, the beat and register layouts, the protocols, the resets and
the outcome wherever two requests meet on one resource. The function that
maps a block to its results is given in the specification, section
Function. All numbers in this document are binding for verification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (1.000 ns); 900 MHz (1.111 ns) up to release 1.3
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``coef_valid``
     - in
     - 1
     - clk
     - a coefficient beat is offered
   * - ``coef_ready``
     - out
     - 1
     - clk
     - the beat is taken at this edge if ``coef_valid`` is high
   * - ``coef_data``
     - in
     - 128
     - clk
     - two coefficient words and the block descriptor
   * - ``res_valid``
     - out
     - 1
     - clk
     - a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - the consumer takes the beat at this edge if ``res_valid`` is high
   * - ``res_data``
     - out
     - 96
     - clk
     - two results
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - pclk
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk, pclk
     - scan chains; chain 7 is clocked by ``pclk``, chains 0 to 6 by ``clk``

Every port is registered at the boundary of the block, except the clocks,
the resets, ``scan_en`` and the scan chain ends. In the RTL, ``scan_out``
is driven low and ``scan_in`` is not read; the chains are stitched in
the layout.

Coefficient bus
---------------

A beat is transferred at a rising edge of ``clk`` at which ``coef_valid``
and ``coef_ready`` are both high. ``coef_valid`` may rise at any time and
must then stay high, with ``coef_data`` stable, until the beat is taken.
``coef_ready`` may fall and rise at any time. A block of N coefficients is
sent as exactly N/2 beats in scan order, trailing zeros included, and the
beat count is taken from the first beat's descriptor.

.. list-table:: Coefficient beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - word of the even position 2j
   * - 63:32
     - word of the odd position 2j+1
   * - 127:64
     - block descriptor (repeated on every beat; read only from the first)

.. list-table:: Coefficient word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - level
     - quantized level L, signed; -32768 is read as -32767
   * - 27:16
     - residual
     - r, signed: the coefficient's magnitude minus abs(L) times the position's step
   * - 31:28
     - context
     - e, the energy class (0 to 5) of the position's other context neighbour; 6 to 15 are read as 5

The residual relates to magnitudes only, so the error of a candidate
magnitude c at a position with step s is ``r + (abs(L) - c) * s`` whatever
the sign of L. The step is the one given in the descriptor, for every
transform size.

.. list-table:: Block descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - size
     - transform size: 0 4x4 (N = 16), 1 8x8 (64), 2 16x16 (256), 3 32x32 (1024)
   * - 2
     - plane
     - 0 luma, 1 chroma
   * - 3
     - reference
     - 0 intra, 1 inter
   * - 4
     - start
     - start of block; 1 on the first beat of a block, 0 on the others
   * - 5
     - frame
     - frame start; read on the first beat only
   * - 7:6
     - context0
     - token context of position 0 (0 to 2); 3 is an unused code
   * - 23:8
     - multiplier
     - rate multiplier m, unsigned
   * - 34:24
     - dc_step
     - dequantization step of position 0; 0 is an unused code
   * - 45:35
     - ac_step
     - dequantization step of the other positions; 0 is an unused code
   * - 63:46
     - reserved
     - 0; any other value is an unused code

An unused code sets ``ERROR.CODE`` and the block is processed as if
context0 were 2, a zero step were 1 and the reserved bits were 0.

Result bus
----------

A result beat is transferred at a rising edge of ``clk`` at which
``res_valid`` and ``res_ready`` are both high. Once ``res_valid`` is high
it stays high, with ``res_data`` stable, until the beat is taken, except
that a core reset drops it in its first cycle. Every accepted block gives
exactly N/2 result beats, in the order in which the blocks arrived, with
the positions in scan order.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - result of the even position 2j
   * - 95:48
     - result of the odd position 2j+1

.. list-table:: Result
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - level
     - chosen level, signed, with the sign of the input level; 0 from the block's end on
   * - 42:16
     - dequantized
     - the level times the step, signed 27 bits; for 32x32 halved and taken towards zero
   * - 43
     - last_coded
     - 1 at the position eob - 1 (the last position before the new end of block); 0 everywhere when eob is 0
   * - 44
     - last
     - 1 at position N - 1
   * - 47:45
     - reserved
     - 0

Latency
-------

A lane walks a block only once its last beat has arrived, so the first
result beat of a block follows its last coefficient beat. A block has a
latency of L cycles when its last beat is taken at a rising edge k of
``clk`` and ``res_valid`` is first high with its first result beat at edge
k + L.

A block is unloaded when all of its N/2 beats are sent, when every result
beat of every earlier block has been taken by the edge that takes its first
beat, and when ``res_ready`` is high at every edge from its last beat to its
first result beat. You can rely on an unloaded block's latency lying within
the range of the table below. Any other block waits for the blocks ahead of
it and for ``res_ready``, so its latency has no upper bound here, but it is
never below the last column. For a block completed with words of zero after
a misplaced start (see Framing), the last beat is the last one sent before
the interrupting beat.

..
   make latency-check reads this table: keep its title, columns and size names.

.. list-table:: Latency of the first result beat
   :header-rows: 1

   * - transform size
     - unloaded, at least
     - unloaded, at most
     - any block, at least
   * - 4x4
     - 45
     - 46
     - 45
   * - 8x8
     - 93
     - 94
     - 93
   * - 16x16
     - 285
     - 286
     - 285
   * - 32x32
     - 1053
     - 1054
     - 1053

The figures are in cycles of ``clk`` and hold from release 1.3 on: the
faster clock of release 1.4 added no pipeline stage. An
unloaded block of N coefficients waits N + 29 cycles, one for each position
that the lane walks and 29 for the pipeline from the coefficient bus to the
result bus, and one more where a later block's survivor write on the other
lane, or two walk reads and a row write on its own lane, hold its first
traceback read. The most that later blocks can add is 1 cycle with the
delivered two lanes, which the table allows for, 1 with one lane and 2
with three lanes (run record Throughput and cycle figures of the
interface).

Framing
-------

The block descriptor's start bit delimits blocks. The distributor counts
beats from each first beat and expects N/2 - 1 more beats with start at 0.
Two errors are recovered so that the result bus never loses count:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a beat with start at 1 arrives when the current block still expects beats
     - ``ERROR.FRAME`` is set; the current block is completed with words of zero (level 0, residual 0, context 0) up to N/2 beats, during which ``coef_ready`` is low; the beat then starts a new block
   * - a beat with start at 0 arrives when a first beat is expected
     - ``ERROR.FRAME`` is set; the beat is taken and dropped
   * - an unused descriptor code on a first beat
     - ``ERROR.CODE`` is set; the block is processed as stated above

A completed block, padded or not, gives N/2 result beats.
``ERROR.FRAME`` is set within 1 cycle of ``clk`` after the offending beat
is taken, and ``ERROR.CODE`` before the block's first result beat.

Table update
------------

The token costs are held in the cost SRAMs and change only between
frames. A block whose first beat has the frame bit set starts a frame:

1. The distributor holds that beat and takes no further beat. ``STATUS.PENDING``
   is 1.
2. When every block taken before it has finished its walk (tracebacks and
   results go on), the update window opens: ``STATUS.WINDOW`` is 1,
   ``STATUS.PENDING`` is 0 and ``POSITION`` is 0. It opens within 6 cycles
   of ``clk`` after the first result beat of the last earlier block is
   offered, or after the held beat is taken if that is later.
3. Software writes the frame's probabilities to ``PROB`` in the order
   given below, 1,584 writes in all. ``POSITION`` counts them.
4. Software writes 1 to ``CTRL.CLOSE``. If exactly 1,584 words have been
   written since the window opened or since the last APB reset, the
   window closes and the held block is taken; otherwise the write ends
   with ``apb_pslverr`` and the window stays open.

The frame's probabilities are 528 contexts of 11 probabilities each. The
contexts follow each other with size (0 to 3) outermost, then plane (0, 1),
reference (0, 1), band (0 to 5) and context innermost; band 0 has contexts
0 to 2 and bands 1 to 5 contexts 0 to 5. Each context takes three
``PROB`` writes:

.. list-table:: PROB words of one context
   :header-rows: 1

   * - write
     - 7:0
     - 15:8
     - 23:16
     - 31:24
   * - first
     - p0
     - p1
     - p2
     - p3
   * - second
     - p4
     - p5
     - p6
     - p7
   * - third
     - p8
     - p9
     - p10
     - ignored

Probability pn is the probability, in 1/256, that node n of the VP9 token
tree takes its 0 branch. A probability of 0 is read as 1. The costs that
follow from them are given in the specification, section Token costs.

APB registers
-------------

The APB3 slave takes every access in two or more cycles of ``pclk``.
``ID`` is answered on the ``pclk`` side with no wait state. Every other
register lives in the ``clk`` domain, and its access crosses a request and
acknowledge handshake, so ``apb_pready`` stays low for the crossing's round
trip, at most 12 cycles of ``pclk`` when ``clk`` runs at its rated
frequency.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - read
     - 0x5244_0002 (revision 2; revision 1 reads 0x5244_0001)
   * - 0x004
     - STATUS
     - read
     - bit 0 WINDOW, bit 1 PENDING, bit 2 COMPLETE (``POSITION`` is 1,584), bit 3 IDLE (revision 2; see Idle status), bits 7:4 BUSY (one bit a lane: the lane holds a block)
   * - 0x008
     - ERROR
     - read, write 1 to clear
     - bit 0 FRAME, bit 1 CODE, bit 2 SEQUENCE
   * - 0x00C
     - CTRL
     - write (reads 0)
     - bit 0 CLOSE
   * - 0x010
     - PROB
     - write (reads 0)
     - probability word
   * - 0x014
     - POSITION
     - read
     - bits 10:0, ``PROB`` words taken since the window opened or the last APB reset

An access ends with ``apb_pslverr`` high, and changes nothing, in these
cases:

.. list-table::
   :header-rows: 1

   * - case
     - also sets
   * - an offset not in the table, or a write to ``ID``, ``STATUS`` or ``POSITION``
     -
   * - any access but one to ``ID`` while the core domain is in reset, as the ``pclk`` side sees it
     -
   * - a ``PROB`` write with the window closed, or after 1,584 words
     - ``ERROR.SEQUENCE``
   * - a write of 1 to ``CTRL.CLOSE`` with the window closed, or with ``POSITION`` not at 1,584
     - ``ERROR.SEQUENCE``

``ERROR`` bits are sticky until written with 1 or cleared by the core
reset. When a write of 1 to ``ERROR`` meets an error event in the same
cycle of ``clk``, the bit stays set.

Idle status
-----------

Revision 2 of the block (``ID`` 0x5244_0002) adds ``STATUS.IDLE``, so that
firmware can tell when the block holds no block before it resets the core or
ends a stream. In revision 1 (``ID`` 0x5244_0001) bit 3 of ``STATUS`` reads 0.

``ID`` names the register map and the behaviour at the ports, not the
layout: every layout of revision 2 reads 0x5244_0002, the metal-only ECO of
release 1.2 and the new layout of release 1.3 alike.

``IDLE`` is 1 in a cycle of ``clk`` exactly when no block is taken or held
anywhere in the block and no result beat is offered. A block counts as
taken from the cycle after its first beat is taken on the coefficient bus
up to and including the cycle in which its last result beat is taken on the
result bus. As
for the other ``STATUS`` fields, the core side samples ``IDLE`` in one cycle
of ``clk``, after every earlier access has been served, and the read returns
that cycle's value.

.. list-table::
   :header-rows: 1

   * - state
     - ``IDLE``
   * - after ``rst_n``, with no beat taken since
     - 1
   * - a block's first beat taken, its last beat not yet taken (a partial block)
     - 0
   * - a first beat with the frame bit held while earlier blocks finish (``STATUS.PENDING``)
     - 0
   * - the update window open (``STATUS.WINDOW``); the held frame beat has been taken, so it is a block
     - 0
   * - a block completed with words of zero after a misplaced start, until its last result beat is taken
     - 0
   * - a lane holds a block (its ``BUSY`` bit is 1)
     - 0
   * - a result beat offered with ``res_ready`` low
     - 0
   * - the cycle after the last result beat's handshake, with no other block taken
     - 1
   * - a beat with start at 0 that arrives when a first beat is expected, which is dropped
     - unchanged
   * - a beat offered with ``coef_valid`` and not yet taken
     - unchanged: such a beat is not taken
   * - after ``presetn`` alone
     - unchanged: an APB reset keeps the blocks in flight

``IDLE`` cannot be read while the core is in reset: such an access ends
with ``apb_pslverr`` (see Resets).

A lane's ``BUSY`` bit falls when the lane passes its last result beat to
the merger, which can be before that beat is taken at the port. Use
``IDLE``, not ``BUSY``, to tell that the block is empty.

To reset the core without losing a block, you must stop the producer first:

1. Stop offering beats on the coefficient bus once the last block's last
   beat has been taken.
2. Keep taking results (``res_ready`` high), or ``IDLE`` stays 0.
3. Read ``STATUS`` until ``IDLE`` is 1.
4. Assert ``rst_n`` for its minimum length (see Resets).

If the producer is not stopped, a race remains. A beat that is taken after
the cycle in which ``IDLE`` was sampled, and before the synchronized
``rst_n`` reaches the core, starts a block that the reset then loses. That
span is at least the rest of the ``STATUS`` access (the crossing back to
``pclk``), the time firmware takes to assert ``rst_n``, and the two cycles
of the reset synchronizer. ``IDLE`` therefore tells you only that the block
was empty when it was sampled.

Resets
------

Both resets are synchronous to their clocks inside the block: each input
passes a two-flop synchronizer into each clock domain. Both clocks must run
while a reset is asserted. Outside reset, ``pclk`` may stop between APB
accesses, and ``clk`` may stop while no access to a core register is under
way. The block goes on when the clock runs again.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - every control register of the ``clk`` domain (distributor, lanes, merger, survivor arbiter, cost generator, error bits, update window) and both sides of the APB crossing
     - the contents of all seven SRAMs, so the last cost table stays in force
     - 4 cycles of ``pclk`` and 8 of ``clk``
   * - ``presetn``
     - the ``pclk`` side of the APB interface, both sides of the crossing, and the cost generator's count of ``PROB`` words and its kept costs
     - the update window's state, the error bits, all blocks in flight
     - 4 cycles of ``pclk`` and 8 of ``clk``

``coef_ready`` and ``res_valid`` fall in the first cycle in which the
synchronized ``rst_n`` is asserted, so no beat is transferred while the
logic behind the port is in reset; an offered result beat is then lost
with the block it belongs to. ``coef_ready`` rises again within 4 cycles
of ``clk`` after ``rst_n`` rises. While the synchronized ``presetn`` is
asserted on the ``pclk`` side, ``apb_pready`` is low. An access waiting
for the crossing when either reset reaches the ``pclk`` side ends with
``apb_pslverr`` in the next cycle, or, for ``presetn``, is dropped. A
dropped write to ``CTRL``, ``ERROR`` or ``PROB`` may already have acted in
the core. Read ``STATUS`` or ``ERROR`` to tell.

An access to a core register that begins within 4 cycles of ``pclk``
after ``rst_n`` rises can still see the core in reset and end with
``apb_pslverr``; from the fifth cycle on it is served. An access that
begins in the first cycle after ``presetn`` rises is held with
``apb_pready`` low until the ``pclk`` side leaves reset, then served.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - the SRAM port of a lane's coefficient buffer: a row write, a walk read and a traceback read in one cycle
     - the write goes first, then the walk read, then the traceback read; each waits in its own buffer, and a traceback read that waits delays the block's first result beat (see Latency)
   * - the survivor SRAM port: a row write and a traceback read of each lane in one cycle
     - writes before reads, lane 0 before lane 1 within each kind; a traceback read that waits delays the block's first result beat (see Latency)
   * - a cost row write and a walk read of a cost SRAM
     - cannot meet: rows are written only while the update window is open, when no walk runs
   * - an APB access to a core register during a table update
     - served in order through the crossing; ``STATUS`` and ``POSITION`` read the state after every earlier access
   * - an APB access during a core reset
     - ends with ``apb_pslverr`` (see Resets)
   * - two lanes with blocks ready for the result bus
     - the block that arrived first goes first; a lane change costs no cycle
   * - a framing error on a block while the other lane is sending results
     - the padded block keeps its place in arrival order
   * - the frame bit on a padded block's interrupting beat
     - the new block starts a frame as usual

Pin order
---------

The coefficient and result buses follow the transform-quantization
partition's pin order on the south edge, from west to east:
``coef_data[0]`` to ``coef_data[127]``, ``coef_valid``, ``coef_ready``,
``res_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[95]``. The
APB, clock, reset and scan pins are on the north edge, in the centre:
``pclk``, ``presetn``, the ``apb_*`` pins, ``clk``, ``rst_n``, then
``scan_en``, ``scan_in`` and ``scan_out``.

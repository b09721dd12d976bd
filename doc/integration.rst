Integration notes
=================

``rdoq`` is delivered as a flat hard macro for the encoder core. One copy
sits beside each core's transform-quantization partition, and the
coefficient and result buses run straight between the two. This document
tells you what the core's integrator receives, how the block is connected,
and what it assumes of its neighbours.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/flow/handoff/``. Nothing in that folder is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``rdoq.gds``
     - merged GDS with the kit's cells; the SRAMs stay as abstracts
   * - abstract
     - ``rdoq.lef``
     - outline, pins on their layers, obstructions, supply pins on M9
   * - netlist
     - ``rdoq.v``
     - routed netlist with scan stitched, without fill cells
   * - timing models
     - ``rdoq_slow.lib``, ``rdoq_fast.lib``
     - one view per corner (SS and FF), each written in a session of its own from the constraints without port drivers (``rdoq_model.sdc``)
   * - parasitics
     - ``rdoq.spef``
     - extracted from the routed layout
   * - constraints
     - ``rdoq.sdc``
     - the block's own constraints, for reference at the core level
   * - pin order
     - ``rdoq_pins.txt``
     - both edges west to east, read from the routed layout

Connection
----------

Connect the coefficient and result buses to the partition in the pin
order of the interface document, section Pin order, so that the 228 wires
run straight across the abutting edges without crossing. The APB, clock,
reset and scan pins sit in the centre of the north edge.

``clk`` is the core clock at 900 MHz and ``pclk`` the APB clock at
100 MHz. They are asynchronous, and the block handles every crossing
between them internally. Both clocks must run while either reset is
asserted. Each reset must be held for at least 4 cycles of ``pclk`` and
8 cycles of ``clk``, whichever is longer.

The port budgets are 445 ps on the coefficient and result buses and
5.0 ns on APB, counted from the mean clock arrival at the port registers.
The block's ports are driven and loaded as the constraints state
(``BUFx4_ASAP7_75t_L`` and 10 fF); a longer wire at the core level eats
into those budgets.

Software
--------

After a core reset, program a cost table before the first block: send the
first block with the frame bit set, wait for ``STATUS.WINDOW``, write the
frame's 1,584 probability words and close the window. The interface
document, section Table update, gives the order. The cost SRAMs keep their
contents through both resets, so a table written once stays in force
until the next frame start.

Check ``ERROR`` at each frame. ``FRAME`` and ``CODE`` mean that the
partition sent a malformed block; the block's results still arrive, with
the recovery that the interface document states.

Power and test
--------------

The supply pins are on M9 and must be met by the core's grid at the
macro's pins. The static IR drop of the block alone is given in the
README with the run that measured it, so the core can budget its own
share of the 3% limit.

Scan uses K = 8 chains, 7 on ``clk`` and 1 on ``pclk``. The chains invert
(the kit's scan flops drive QN), and their order follows placement; the
routed netlist is the reference for test patterns. Hold ``scan_en`` at 0
in functional operation.

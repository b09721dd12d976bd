Integration notes
=================

``rdoq`` is delivered as a flat hard macro for the encoder core. One copy
sits beside each core's transform-quantization partition, and the
coefficient and result buses run straight between the two across the
block's south edge. These notes describe release 1.6 (commit d406944,
layout-16): a die of 296.406 x 148.23 um, ``clk`` at 1.0 GHz and revision 2
of the function (``ID`` 0x5244_0002). The change history at the end gives
what changed from one release to the next.

Every figure below is read from the record run of 6a681de unless it names
another run. That run, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a
fresh clone of 6a681de with an empty build folder, built the final DEF
with SHA-256 ``29b353e1`` and gave ``SIGNOFF PASS rdoq: 29 passed``.
Commit 6a681de holds release 1.6's RTL, constraints, flow and settings.
The commits after it up to d406944 add tests, checks and documents only,
so a build of d406944 lays out the block from the same sources. The
README, section Targets and results, gives the sign-off figures against
the targets.

Hand-off views
--------------

``make handoff`` builds the views into ``build/flow/handoff/``, and nothing
in that folder is committed. The record run built them from its final
database after its sign-off run, and read them back with ``make
handoff-check`` (5 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - use
   * - layout
     - ``rdoq.gds``
     -
     - merged GDS with the kit's cells; the SRAMs stay as abstracts
   * - abstract
     - ``rdoq.lef``
     -
     - outline, signal pins on M5, supply pins on M9, M1 to M9 closed over the die
   * - netlist
     - ``rdoq.v``
     -
     - routed netlist with the scan chains stitched, without fill and tap cells (58,204 instances)
   * - timing model
     - ``rdoq_slow.lib``
     - SS, 0.63 V, 100 C
     - setup at the core level
   * - timing model
     - ``rdoq_fast.lib``
     - FF, 0.77 V, 0 C
     - hold at the core level
   * - parasitics
     - ``rdoq.spef``
     - SS
     - the extraction that the slow model was timed with
   * - constraints
     - ``rdoq.sdc``, ``rdoq_model.sdc``
     -
     - the block's constraints, and the copy without port drivers that the models were written from
   * - pin order
     - ``rdoq_pins.txt``
     -
     - both edges west to east, read from the routed layout
   * - manifest
     - ``MANIFEST``
     -
     - size and SHA-256 of each view, its corner and mode, and the SHA-256 of the database, parasitics and constraints it was built from

Each timing model is written in a session that has only its own corner's
libraries loaded, so the fast model carries the fast clock-to-output. Both
are written from the flow's form of the constraints, with the functional
clocks and ``scan_en`` left free, so they carry the shift paths as well as
the functional ones. In the record run the slow model was timed with
sign-off's ``SS.spef`` and the fast model with its ``FF.spef``. Sign-off
extracts both corners with one set of RC rules, so the two files hold the
same wire values (the same SHA-256), and the fast model's wires are not a
minimum-RC extraction.

Read each model in a timing session of its own corner. The models give an
area of 27,804.1 um2, which is the area of the instances and not the die,
so take the block's size from the abstract.

Die and pins
------------

The die is 296.406 x 148.23 um (43,936.3 um2), a 2:1 rectangle with its
long edges to the south and north. The core is 292.086 x 143.91 um, inside
a margin of 2.16 um. Every signal pin is a 0.024 x 0.084 um rectangle on
M5 at the die edge, and the pins follow the order of ``rdoq_pins.txt``
from west to east with an even pitch. The table gives the centre of each
pin, read from the record run's ``rdoq.lef`` against its
``rdoq_pins.txt``. The outline, the pins and their positions are release
1.5's.

.. list-table:: Pin positions (um from the die's west edge)
   :header-rows: 1

   * - edge
     - pins
     - centre of pin k of the edge in ``rdoq_pins.txt``, counting from 0
     - span
   * - south, y = 0
     - 228, ``coef_data[0]`` to ``res_data[95]``
     - 11.436 + 1.056 k
     - 11.436 to 251.148
   * - north, y = 148.23
     - 102, ``pclk`` to ``scan_out[7]``
     - 131.244 + 0.336 k
     - 131.244 to 165.180

The handshakes sit at the middle of the south edge: ``coef_valid`` at
146.604, ``coef_ready`` at 147.660, ``res_ready`` at 148.716 and
``res_valid`` at 149.772 um. On the
north edge ``clk`` is at 159.132 um, ``rst_n`` at 159.468 um and
``scan_en`` at 159.804 um.

Connect the coefficient and result buses to the partition in the pin order
of the interface document, section Pin order, so that the 228 wires run
straight across the abutting edges without crossing. Place the partition's
pins at the same 1.056 um pitch. The APB, clock, reset and scan pins sit
at the middle of the north edge, in the gap between the two coefficient
buffers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - rate or minimum length
   * - ``clk``
     - core clock, rising edge
     - 1.0 GHz (1,000 ps)
   * - ``pclk``
     - APB clock, rising edge, asynchronous to ``clk``
     - 100 MHz (10 ns)
   * - ``rst_n``
     - core reset, active low, asynchronous
     - 4 cycles of ``pclk`` and 8 of ``clk``
   * - ``presetn``
     - APB reset, active low, asynchronous
     - 4 cycles of ``pclk`` and 8 of ``clk``

Both clocks must run while either reset is asserted, and a reset is held
for whichever of its two minimum lengths is longer. Each reset enters a
two-flop synchronizer in each clock domain, so the block handles every
crossing between the clocks inside. The interface document, section
Resets, gives what each reset clears and when each port is served again.
``pclk`` may run at any frequency below or above that of ``clk``. The
bound of 12 wait states holds at the rated clocks.
The block's latency has not changed since release 1.3, so the latency
table of the interface document, section Latency, holds for release 1.6
in cycles of ``clk``.

In the models, ``clk`` and ``pclk`` carry their minimum period, minimum
pulse width and clock insertion delay. The resets carry a setup arc
against both clocks and no hold arc, because each meets only
synchronizers.

The models give the insertion delay from each clock pin as an early and
a late value, read below with ``make handoff-budgets`` on the record
run's models at a clock slew of 40 ps. Sign-off measured the mean arrival
at the port registers, from which the port budgets count.

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - clock
     - corner
     - model, early
     - model, late
     - sign-off, mean arrival at the port registers
   * - ``clk``
     - SS
     - 271.3
     - 337.5
     - 297.6
   * - ``clk``
     - FF
     - 166.1
     - 201.3
     - 180.4
   * - ``pclk``
     - SS
     - 56.5
     - 65.8
     - 64.2
   * - ``pclk``
     - FF
     - 34.7
     - 40.1
     - 37.4

Sign-off read a clock skew of 18.8 ps and a port skew of 8.6 ps on ``clk``
(0.5 ps on ``pclk``), and a largest clock slew of 31.5 ps at TT against the
block's limit of 60 ps. The slow model gives ``clk`` a minimum period of
972.0 ps, and the fast model 573.1 ps.

Port timing
-----------

The port budgets are 445 ps on the coefficient and result buses and
5.0 ns on APB, counted from the mean clock arrival at the port registers.
The block's ports are driven and loaded as its constraints state
(``BUFx4_ASAP7_75t_L`` and 10 fF), so a longer wire at the core level
eats into those budgets.

The tables below are the output of ``make handoff-budgets``, with
``HANDOFF_DIR`` set to the record run's hand-off folder, at a data slew
of 20 ps, a clock slew of 40 ps and a load of 10 fF. Each row holds the
worst value of its bus. Every value is referred to the block's clock pin,
so the clock insertion inside the block is part of it. ``apb_paddr[1:0]``
are unread and have no arcs.

.. list-table:: Inputs (ps)
   :header-rows: 1

   * - inputs
     - clock
     - model
     - setup
     - hold
     - setup + late insertion
     - hold - early insertion
   * - ``coef_valid``, ``coef_data``
     - ``clk``
     - SS
     - 64.4
     - 242.3
     - 401.9
     - -29.0
   * - ``coef_valid``, ``coef_data``
     - ``clk``
     - FF
     - 32.3
     - 148.1
     - 233.6
     - -18.0
   * - ``res_ready``
     - ``clk``
     - SS
     - 50.4
     - 231.7
     - 387.8
     - -39.6
   * - ``res_ready``
     - ``clk``
     - FF
     - 27.3
     - 146.1
     - 228.6
     - -20.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``, ``apb_pwdata``
     - ``pclk``
     - SS
     - 486.2
     - 14.5
     - 552.0
     - -42.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``, ``apb_pwdata``
     - ``pclk``
     - FF
     - 255.9
     - 12.7
     - 296.0
     - -22.1

.. list-table:: Outputs (ps)
   :header-rows: 1

   * - outputs
     - clock
     - model
     - output, late
     - output, early
     - late output - early insertion
     - early output - late insertion
   * - ``coef_ready``
     - ``clk``
     - SS
     - 555.2
     - 411.7
     - 283.9
     - 74.2
   * - ``coef_ready``
     - ``clk``
     - FF
     - 322.5
     - 239.8
     - 156.4
     - 38.5
   * - ``res_valid``, ``res_data``
     - ``clk``
     - SS
     - 601.8
     - 405.8
     - 330.5
     - 68.3
   * - ``res_valid``, ``res_data``
     - ``clk``
     - FF
     - 352.2
     - 237.0
     - 186.1
     - 35.7
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - ``pclk``
     - SS
     - 220.5
     - 170.7
     - 164.0
     - 104.9
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - ``pclk``
     - FF
     - 119.4
     - 95.4
     - 84.7
     - 55.3

When your clock tree clocks the block's clock pin earlier than your own
registers by the block's insertion delay, the block's share of the period
is the setup value plus the late insertion for an input, and the late
clock-to-output less the early insertion for an output. Beside the 445 ps
budget and 33 ps of setup uncertainty, 522 ps of the ``clk`` period is left
for that share, and 4,700 ps of the ``pclk`` period beside the 5.0 ns APB
budget and 300 ps of uncertainty. At SS the shares are at most 401.9 ps
on the ``clk`` buses (``coef_*`` inputs) and 552.0 ps on APB (inputs), so
every bus is inside what the budgets leave.

For hold, take your tree as clocking the block's clock pin ahead of your
registers by anything from the early to the late insertion, with the
budgets' minimum delay of 0 ps. An input then holds when its hold value
less the early insertion is at or below minus the hold uncertainty, and an
output when its early clock-to-output less the late insertion is at or
above it. The outputs give at least 35.7 ps (``res_*`` at FF). The inputs
give at most -18.0 ps on the coefficient bus, -20.0 ps on ``res_ready``
and -22.1 ps on APB, each at FF. Every bus therefore meets the block's
10 ps of hold uncertainty at both corners, the inputs with at least 8.0 ps
to spare, and needs no minimum delay.

Sign-off timed the port paths from the mean clock arrival at the port
registers (the last column of the clock insertion table), with the ports
driven and loaded as above. Its least slacks, beyond 33 ps of setup and
10 ps of hold uncertainty:

.. list-table:: Least slack on the port paths in sign-off, functional mode (ps)
   :header-rows: 1

   * - bus
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - ``coef_*``
     - 124.6 (``coef_valid``)
     - 16.5 (``coef_data[54]``)
     - 234.0 (``coef_ready``)
     - 68.0 (``coef_ready``)
   * - ``res_*``
     - 134.8 (``res_ready``)
     - 16.3 (``res_ready``)
     - 212.7 (``res_valid``)
     - 46.1 (``res_data[85]``)
   * - ``apb_*``
     - 4,147.9 (``apb_paddr[6]``)
     - 8.3 (``apb_pwdata[28]``)
     - 4,530.3 (``apb_pready``)
     - 48.2 (``apb_prdata[29]``)

Software
--------

After a core reset, program a cost table before the first block: send the
first block with the frame bit set, wait for ``STATUS.WINDOW``, write the
frame's 1,584 probability words and close the window. The interface
document, section Table update, gives the order. The cost SRAMs keep their
contents through both resets, so a table written once stays in force until
the next frame start.

Check ``ERROR`` at each frame. ``FRAME`` and ``CODE`` mean that the
partition sent a malformed block. The block's results still arrive, with
the recovery that the interface document states.

Reset the core only once the block is empty, or blocks in flight are lost:

1. Stop the partition from offering beats after its last block.
2. Keep ``res_ready`` high, so that the results drain.
3. Read ``STATUS`` until bit 3, ``IDLE``, is 1.
4. Assert ``rst_n`` for at least 4 cycles of ``pclk`` and 8 of ``clk``.

``IDLE`` is sampled in the core domain, so a beat that the partition
offers after that sample can still be taken and then lost to the reset.
Do not use ``BUSY`` for this, because it can fall before a lane's last
result beat is taken at the port. ``ID`` reads 0x5244_0002. If your
software also serves releases 1.0 and 1.1 (revision 1, ``ID``
0x5244_0001), read ``ID`` first: bit 3 of ``STATUS`` always reads 0 there,
so the sequence above would not end on it.

Power
-----

The supply pins are the block's top power straps on M9, 1.6 um wide at a
pitch of 21.6 um, each running from y = 2.151 um to y = 146.079 um.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - left edges (um from the block's origin)
   * - ``VDD``
     - 14
     - 7.96 + 21.6 k, k = 0 to 13
   * - ``VSS``
     - 14
     - 5.36 + 21.6 k, k = 0 to 13

The abstract closes M1 to M9 over the whole die, so the core must reach
these straps from above, through V9, or lay its own M9 straps on top of
them.

The block draws 55.5 mW at TT (0.7 V) over the sustained segment of the
testbench's workload, about 79 mA. Of that, 33.7 mW is in the seven SRAMs
and 21.763 mW in the rest of the block, against the 24.872 mW that the
chip budgets for it. The static IR drop at that power is 0.86% (6.00 mV)
on ``VDD`` and 0.78% (5.45 mV) on ``VSS``. Each SRAM carries the power of
its typical Liberty view plus the specification's 2.23 mW at 1.0 GHz
(0.67 mW for the 256x64), which sign-off adds to each instance, and each
rail is fed at its 14 M9 pins as an ideal supply. These figures rest on
the SRAMs' typical views, so they are estimates. The drop of the core's
grid up to those pins adds to the block's, so the core must keep its own
share within the remaining 2.14% of the 3% limit.

Test
----

Full scan uses the kit's ``SDFH`` flops, stitched along the clock tree
after it is built. The routed netlist is the reference for test patterns.
The record run's scan check shifted a pattern through all 8 chains of
the routed netlist, 15,761 flops in all, spare flops included.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops in each
     - ``scan_out`` against ``scan_in``
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - 2,239
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 2,238
     - not inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 89
     - inverted

Each flop drives ``QN``, so the value held inverts from one flop to the
next, and a chain inverts by its length alone. ``scan_out[k]`` repeats
``scan_in[k]`` one chain length later, inverted where the length is odd.
No chain mixes clocks, and none ends on a synchronizer's first stage.

In shift mode, ``scan_en`` is held at 1, which also opens the lane and
bank clock gates through their test enable, and both clocks run at 10 ns.
Keep both resets released while you shift, as the shift mode assumes.
``scan_in`` and ``scan_out`` are timed against their own chain's clock
with a fifth of the period (2 ns in shift) outside the block on each side,
and ``scan_en`` against ``clk`` with the same budget. The functional
budgets of the coefficient, result and APB buses also hold in shift mode.
Sign-off's least setup slack in shift mode is 4,147.9 ps at SS. Hold
``scan_en`` at 0 in functional operation.

The models carry ``scan_en`` with setup and hold arcs against both
clocks, because the flow's constraints leave it free, and each ``scan_in``
and ``scan_out`` port against its chain's clock. Only the functional and
shift modes are timed. A capture cycle runs with ``scan_en`` at 0, under
the functional mode's timing.

SRAM timing views
-----------------

The seven SRAMs (six ``fakeram7_256x256`` and one ``fakeram_256x64``)
have typical timing views only, and both corners time them with those
views. The constraints give them a derate of 10% early and late on cell
delay, twice the 5% on-chip variation of the standard cells, to stand in
for the missing corners. Every figure that rests on an SRAM's timing or
power is an estimate. No port path of the block passes through an SRAM,
because every port is registered at the boundary, so the port timing
above does not rest on them.

The kit's SRAM abstracts place some pins closer to a supply strap than the
M4 spacing rule allows, which a DRC run at the core level can report
inside the SRAM outlines. The README, section What is closed and open,
gives the count. Sign-off does not count markers inside a kit SRAM's
outline. The record run's DRC found no violation in its sample of 90 of
the die's 450 windows, and two more draws of 90 windows on the release
run's GDS (``--seed 2`` and ``--seed 3``) found none either; at most 270
windows were checked, and the rest of layout-16 was not.

Rebuilding the block
--------------------

The block builds from its own checkout with these targets, each of which
builds what it needs first:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - synthesized netlist
   * - ``make floorplan``, ``make place``, ``make spares``, ``make cts``, ``make route``
     - the layout through detailed routing
   * - ``make eco``
     - the routed layout repaired on extracted wires (``5_eco``)
   * - ``make finish``, ``make gds``
     - the final database, its extraction and the merged GDS
   * - ``make handoff``
     - the views and their manifest
   * - ``make handoff-check``
     - every read-back of the views
   * - ``make handoff-compare``
     - the abstract's pins and the pin order against release 1.4's
   * - ``make handoff-budgets``
     - the port timing tables above, from the current models
   * - ``make signoff``
     - the whole build, the sign-off run, the project's checks, and the views built and read back

To rebuild release 1.6, clone commit d406944, set ``FLOW_HOME`` to the
installed flow's folder and run ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` with an empty build folder. The record run of 6a681de, the same
build with ``--record``, took 49 minutes and built the final DEF
``29b353e1``.

The ``eco`` stage (``flow/eco.tcl``) starts from the routed database. It
extracts the wires, repairs slew, capacitance, setup and hold (with a hold
margin of 8 ps), places the new and resized cells, routes the nets that
they touch again, fills and saves ``5_eco``. Extracted wires cost hold
about 8 ps against the global-route estimate, so the final stage starts
from the repaired database. ``make finish ECO=0`` takes the routed
database unrepaired.

The ``spares`` stage, between placement and the tree, places groups of 18
spare cells and a tie cell by the rule of the specification, section
Spare cells, with inputs tied low, outputs open, fixed and marked
dont_touch. On layout-16 the rule gave 45 groups, 855 cells. A later
change clears the dont_touch mark of each spare that it takes, and a spare
flop is already on a scan chain (specification, sections Spare cells and
Metal-only changes). ``make check-spares`` holds the final layout to
the spare stage's result and names each spare that a later change rewired,
moved or resized. An ECO gives it the list of spares that it uses
(``SPARES_USED``): each of those must be off its tie net and drive a load,
and the others are checked as placed. Without the list the check fails on
exactly the spares that the change took.

For a release, time each model with sign-off's extraction of its own
corner by giving the folder of the sign-off run's parasitics, as ``make
signoff`` does:

.. code-block:: sh

   make handoff HANDOFF_PARASITICS=build/signoff/full/parasitics
   make handoff-check HANDOFF_PARASITICS=build/signoff/full/parasitics \
       HANDOFF_SIGNOFF_REPORT=build/signoff/full/report.json

The slow model is then timed with ``SS.spef`` and the fast one with
``FF.spef``. Without the variable both take the flow's own extraction
(``6_final.spef``). Sign-off's files must come from a run on the same
final database. The hand-off stops if a loaded net has no parasitics in
the file, and the manifest records the SHA-256 of the database and of each
file used, so that a view can be traced to what it was built from.

``make handoff-check`` reads each view back as the core would and runs
every read-back even when one fails:

.. list-table::
   :header-rows: 1

   * - view
     - read-back
   * - abstract
     - reads in the layout tool with the kit's LEFs; its size equals the die of the final DEF; every signal pin lies on the DEF's edge and layer within 0.01 um; ``VDD`` and ``VSS`` are on M9 with the DEF's shapes; M1 to M9 are closed
   * - timing models
     - read in the timing tool without a message; every port of the DEF is present with its direction; each port has exactly its arcs (bus and APB inputs: setup and hold against their clock; outputs: early and late clock-to-output; clocks: period, pulse width and insertion; resets: setup against both clocks; scan ports against their chain's clock, ``scan_en`` against both); the fast clock-to-output lies below the slow one at every table point
   * - netlist
     - links in the layout tool with the slow cells and the SRAM views without a message; every instance has a timing view; the SRAMs and the DEF's ports are present
   * - pin order
     - equals the interface document's pin order pin for pin on the south edge and group by group on the north edge, and lists every signal pin of the DEF once
   * - manifest
     - every view is present, not empty and as recorded, and the database, parasitics and constraints it was built from are unchanged

``make handoff-selftest`` damages a copy of each view (a moved pin, a
removed arc, an unknown cell, a swapped pair of pins, a database rebuilt
after the views, a sign-off report of another layout and a missing view)
and passes only if every read-back fails on its fault. A case that cannot
run fails the self-test too, which is the case for the sign-off report
when no sign-off run has been made.

``make handoff-compare`` holds the abstract's pins to release 1.4's
reference (``tests/reference/release14``) by name, direction, use and
layer, and the pin order byte for byte. In the record run it passed on
all 332 pins and the 333 lines of the pin order.

Change history
--------------

Each entry says what an integrator of the previous release sees change.
The table gives the main figures of each release from its release run,
and those of release 1.6 from the record run of 6a681de.
Power is at TT on the testbench's workload, over the whole run up to
release 1.2 and over its sustained segment from release 1.3, which is the
segment that the chip budgets.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - layout
     - die (um)
     - ``clk``
     - ``ID``
     - power (mW)
     - IR drop
   * - 1.6
     - d406944
     - layout-16
     - 296.406 x 148.23
     - 1,000 ps
     - 0x5244_0002
     - 55.5 (21.8 without SRAMs)
     - 0.86%
   * - 1.5
     - 99b8f6c
     - layout-15
     - 296.406 x 148.23
     - 1,000 ps
     - 0x5244_0002
     - 54.0 (20.3 without SRAMs)
     - 0.89%
   * - 1.4
     - 9831363
     - layout-14
     - 331.344 x 165.78
     - 1,000 ps
     - 0x5244_0002
     - 54.3 (20.6 without SRAMs)
     - 0.81%
   * - 1.3
     - dedae05
     - layout-13
     - 331.344 x 165.78
     - 1,111 ps
     - 0x5244_0002
     - 48.0 (17.6 without SRAMs)
     - 0.77%
   * - 1.2
     - 00253d1
     - layout-11 with the idle ECO
     - 331.344 x 165.78
     - 1,111 ps
     - 0x5244_0002
     - 56.3, whole run
     - 0.92%
   * - 1.1
     - 9d91dd2
     - layout-11
     - 331.344 x 165.78
     - 1,111 ps
     - 0x5244_0001
     - 56.3, whole run
     - 0.92%
   * - 1.0
     - e142330
     - layout-9
     - 331.344 x 165.78
     - 1,111 ps
     - 0x5244_0001
     - 55.2, whole run
     - 0.90%

Release 1.6
~~~~~~~~~~~

Release 1.6 (commit d406944) starts no core-register request on the
``clk`` side of the APB crossing while either reset holds the crossing,
and is laid out again as layout-16 in release 1.5's outline, with its pins,
pin order and straps. Before the fix, an APB reset after an odd number of
core-register accesses acted the last one again, so ``ERROR`` lost a
``FRAME`` bit set after a write of 1 to ``ERROR``, or gained ``SEQUENCE``
after a ``CLOSE``. Every figure that comes from placement and routing
moved, and the coefficient bus now meets hold at FF without a minimum
delay. The interface document's latency table gives N + 30 as the
unloaded bound, for the same RTL as release 1.5's, since a later block
can hold a block's first traceback read for a cycle.

Release 1.5.1
~~~~~~~~~~~~~

Release 1.5.1 (commit 4166dd7) changes no RTL and no layout, and its
views are release 1.5's. Its release run rebuilt the same final DEF and
gave the LEF, both Liberty models, the netlist, the pin order and both
SDCs byte for byte equal to release 1.5's. It adds verification only: a
testbench case at the saturated end, two more mutant draws, and checks
that no longer need the git history.

Release 1.5
~~~~~~~~~~~

Release 1.4's block in the chip's smaller slot (at most 43,944 um2): the
die shrinks from 331.344 x 165.78 um to 296.406 x 148.23 um. The pins keep
their edges, order, names, directions, uses and layers, so
``rdoq_pins.txt`` is release 1.4's byte for byte, but they move with the
shorter edges. The south pitch falls from 1.152 to 1.056 um (release 1.4:
16.476 to 277.980 um) and the north pitch from 0.624 to 0.336 um (134.172
to 197.196 um), so place the block and the partition's pins from the new
abstract. Each rail has 14 M9 straps against 15, at the same x positions.
The ``clk`` tree is about 56 ps shorter at SS (late insertion 305.0 against
360.8 ps), the shares of the ``coef_*`` and ``res_*`` paths fell by 32
to 70 ps, and the APB input share rose by 4.4 ps to 571.1 ps. The
function, register map, clocks, latency and port budgets are release
1.4's.

Release 1.4
~~~~~~~~~~~

The 1.0 GHz speed grade: ``clk`` at 1,000 ps against 1,111 ps, with
revision 2's function and register map and release 1.3's pins, pin order
and straps, so the abstract changed only in its obstructions. The bus
budgets stayed 445 ps, so the block's share of a bus path fell from 633 to
522 ps. On the models of the record run of bd0b156, the shares at SS of
the inputs and outputs were 405.2 / 382.2 ps on ``coef_*`` and
418.5 / 371.2 ps on ``res_*``, and the ``clk`` late insertion at SS rose
from 309.4 to 360.8 ps with the tree built to a skew of 20 ps. The
latency is release 1.3's in cycles, so 10% shorter in time. The slow
model's minimum ``clk`` period was 969.4 ps.

Release 1.3
~~~~~~~~~~~

Revision 2 laid out anew (layout-13) in the same die, with its register
banks clock-gated to save power. The pins, pin order and straps equal
release 1.2's, so the abstract changed only in its obstructions. On the
models of its release run, the ``clk`` late insertion at SS rose by about
33 ps (276.6 to 309.4 ps), because the registers behind the bank gates are
reached through one more cell, and the largest share at SS became 474.0 ps
on ``res_ready`` against 633 ps. The power on the workload's sustained
segment fell to 48.0 mW (17.6 mW without the SRAMs, against 27.6 mW for
release 1.2).

Release 1.2
~~~~~~~~~~~

Revision 2 (``ID`` 0x5244_0002) adds ``STATUS.IDLE`` (interface document,
section Idle status), which the reset sequence under Software relies on.
It was made as a metal-only ECO on the release 1.1 database, so the
abstract and the pin order equal release 1.1's byte for byte, while the
netlist, SPEF, GDS and timing models are new. The ECO added wire on 28
nets on M1 to M4 and removed three short M5 segments. Power and IR drop
are release 1.1's.

Views of the idle ECO
^^^^^^^^^^^^^^^^^^^^^

The targets named here are those of release 1.2's commit, 00253d1, and
have left the current sources. There, ``make idle`` built the ECO's
database in ``build/idle/results/7_idle.*`` and ``make idle-handoff`` its
views in ``build/idle/handoff/``, with the same hand-off stages and a
manifest of their own. ``make idle-handoff-compare`` held the ECO's
``rdoq.lef`` and ``rdoq_pins.txt`` to release 1.1's byte for byte, and
passed in the release run of 00253d1. Read with ``make handoff-budgets``
on the models of the release runs of 9d91dd2 and 00253d1, the ``pclk``
insertion, the setup of ``res_ready`` and the APB inputs, and the
clock-to-output of ``coef_ready``, ``res_*`` and the APB outputs moved by
at most 1.6 ps, and the other values were unchanged. The largest moves
were on APB at SS (input setup 495.6 to 497.2 ps, outputs late and early
250.7 / 162.1 to 252.3 / 163.4 ps). The shares at SS moved by at most
2.5 ps, to 422.9 / 398.8 ps on ``res_*`` and 565.5 / 194.5 ps on APB,
within 633 and 4,700 ps.

Release 1.1
~~~~~~~~~~~

Release 1.0's RTL (revision 1) laid out again as layout-11, in the same
die and pin order, with 64 groups of spare cells in the base layers for
later metal-only changes. The models of its release run gave a ``clk``
insertion at SS of 212.7 to 276.6 ps, shares at SS of 391.0 / 408.8 ps on
``coef_*``, 422.3 / 397.4 ps on ``res_*`` and 563.0 / 194.2 ps on APB,
and a minimum ``clk`` period of 1,075 ps at SS. Its power on the whole
workload run was 56.3 mW, with an IR drop of 0.92%.

Release 1.0
~~~~~~~~~~~

The first hand-off: revision 1 (``ID`` 0x5244_0001, no ``STATUS.IDLE``)
on layout-9, ``clk`` at 900 MHz (1,111 ps), in a die of 331.344 x
165.78 um, with the same set of views as above and no spare cells. Its
release run gave 55.2 mW on the whole workload run, an IR drop of 0.90%
and a port skew of 11.0 ps.

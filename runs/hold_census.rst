Hold buffer census and the causes removed
=========================================

Layout-8 carried 6,979 hold buffers in its final database for 15,430
registers: 4,564 from the clock tree stage (147 in the setup pass and 4,417
in the hold pass), 660 from the repair on global routes and 1,755 from the
routed repair. This record sorts them by the class of path that they pad,
removes the causes that the scan order, the clock tree and the choice of
cell can remove, and states why the rest stand.

You count the hold buffers of a stage with::

    CENSUS_STAGE=6_final make pnr-script SCRIPT=scripts/hold_census.tcl

The script reads the stage at both corners, with the flow's extraction where
the stage has one and the placement estimate otherwise. It takes every
instance named ``hold<N>`` (the name that hold repair gives), groups
neighbouring ones into chains, traces each chain back to its driver and
forward, through the timer, to its endpoints. An endpoint is served when it
would miss the 10 ps hold margin at either corner without the hold buffers on
its path, and a chain counts in the class of the endpoint that it serves with
the least slack to spare. A chain that serves no endpoint counts as padding.
Hold time, clock-to-output and skew (capture clock arrival with its CRPR
credit, minus launch clock arrival) are read at the fast corner, where hold
binds for every register class. The script writes the table, and files with
one line for each endpoint and each chain, to
``build/flow/reports/hold_census_<stage>*``.

Layout-8
--------

Final database, fast corner, in ps (median, then range):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - hold time
     - clock to output
     - skew
   * - scan shift (QN to the next SI)
     - 1,932
     - 1,516
     - 7.4 (4.8 to 9.0)
     - 33.2 (24.7 to 46.6)
     - 10.1 (0.3 to 28.4)
   * - SRAM inputs
     - 2,758
     - 1,025
     - 50.0
     - 32.9 (27.8 to 50.4)
     - 11.8 (7.2 to 34.2)
   * - register to register (D)
     - 37
     - 41
     - 7.3 (6.3 to 7.4)
     - 33.3 (27.0 to 35.7)
     - 14.4 (6.6 to 18.9)
   * - ports
     - 351
     - 221
     - 6.9 (4.8 to 8.0)
     - port
     - port
   * - padding, no endpoint served
     - 1,901
     - 0
     -
     -
     -

No other class occurred. At the clock tree stage the same census gave 1,703
shift, 2,540 SRAM, 41 register, 224 port and 56 padding buffers, with a
median skew of 11.7 ps on the shift hops and 19.0 ps at the SRAMs.

Causes
------

Scan shift. At zero skew a shift hop meets the margin unaided, since the
clock-to-output of 33 ps exceeds the SI hold time (7.4 ps), the hold
uncertainty and the margin together. The buffered hops were nearly all
between flops on different leaves of the tree (16 of 1,405 at the clock tree
stage shared a leaf). On such a hop the on-chip variation of the uncommon
clock path, 5% each way on about 130 ps, shows as skew. The chains had been
ordered by location before the tree existed, which left 3,429 of the 15,422
hops across leaves.

SRAM inputs. The SRAMs need 50 ps of hold at every corner, which exceeds the
launching register's clock-to-output even at zero skew. Each SRAM was also
clocked about 19 ps after its launching registers, because its leaf buffer
twin drives a clock pin up to 56 um away. The setup slack at the slow corner
was over 375 ps into every SRAM and over 710 ps out of it, since the read
data is registered first and the SRAM's own clock-to-output is 218 ps.

Register to register. The few buffered paths are pipeline stages whose
flops sit on leaves far apart in the tree, mostly in the branch metric
pipeline, with 7 to 19 ps of skew. The tree was left as it was.

Ports. The input budgets count from the mean clock arrival with a minimum
delay of 0, so a capture register clocked after the mean needs padding. The
constraints set this, and the count stands.

Padding. The repairs on global routes and on extracted wires also pad
endpoints that already meet the margin, which the routing stage's log calls
padding for coupling and variation. Sign-off does not time coupling. In
layout-8 the routed repair found 51 endpoints under the margin and inserted
1,755 buffers.

Changes
-------

The clock tree stage (``flow/cts.tcl``) restitches the scan chains once the
tree is built. Each clock tree is walked depth first from its port, children
and flops in nearest-first order, and the walk is cut into the seven chains
of ``clk`` (2,192 flops each) and the one of ``pclk``. The chains keep their
port buffers, and no chain ends on a synchronizer's first stage. Buffers that
fed scan inputs alone are removed. 15,089 hops now stay on one leaf net
(11,993 before), and the flop-to-flop length went from 31,060 to 30,592 um.

Each SRAM's clock buffer is now a twin of the tree buffer one level above
the nearest leaf, fed from that buffer's input net and placed beside the
leaf. The SRAM is clocked 17 to 18 ps (median) before its launching
registers. The walk never passes a clock gate. Two levels up, the long wires
to the SRAMs loaded the lane clock gate outputs and delayed every lane
register, which broke output port hold by 4.9 ps once the port budgets
followed the new mean arrival. Two levels up with the twin placed beside the
upper buffer, the SRAMs were clocked 47 ps late and took 4,640 hold buffers.
Both were dropped.

Hold repair at every stage (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/eco.tcl``) may use the delay cells ``HB2xp67``, ``HB3xp67`` and
``HB4xp67`` (``HOLD_CELLS`` in ``flow/config.mk``), which the placement's
bar on weak cells otherwise keeps out. They are barred again for every other
repair. No constraint, margin or target changed.

Results
-------

All runs started from layout-8's placed database with four threads
(``make cts THREADS=4 LAYOUT_THREADS=4``). Rerun that way, layout-8's clock
tree stage came out identical to the eight-thread run. Slacks are from the
census, which reads the constraints afresh, so they can differ from the
stage log by the move of the mean clock arrival.

Clock tree stage:

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - setup SS
     - hold SS
     - hold FF
   * - layout-8
     - 4,564
     - +25.1
     - +13.8
     - +9.8
   * - restitched chains
     - 2,962
     - +41.1
     - +19.1
     - +10.0
   * - and SRAM clocks one level up
     - 1,163
     - +30.5
     - +15.8
     - +10.0
   * - and delay cells
     - 877
     - +30.5
     - +15.8
     - +10.0

Final database, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - setup SS
     - hold SS
     - hold FF
     - logic cells
     - cell area
   * - layout-8
     - 6,979
     - +28.1
     - +30.2
     - +12.4
     - 75,461
     - 11,660 um2
   * - chains and SRAM clocks
     - 1,896
     - +95.0
     - +29.5
     - +11.5
     - 70,368
     - 11,263 um2
   * - and delay cells
     - 1,546
     - +92.6
     - +29.6
     - +11.9
     - 70,018
     - 11,221 um2

Sign-off's slack and electrical checks passed on the last layout::

    signoff run signoff/rdoq.toml --only slack,electrical -j 4
    PASS  electrical   13 of 13 items passed, 723 s
    PASS  slack        36 of 36 items passed, 725 s
    figures: period_ns=1.111 setup_slack_ns=0.099933 hold_slack_ns=0.011846

Against layout-8's sign-off, setup at SS went from +34.6 to +99.9 ps, hold
at FF from +10.9 to +11.8 ps and hold at SS from +29.6 to +29.4 ps, in both
modes. The last layout's census by class: 42 shift, 576 SRAM, 64 register,
220 port and 644 padding buffers. The delay cells pad each SRAM input in
coarser steps, so that class rose from 372 buffers to 576 while the total
fell. Setup gained about 65 ps because the
critical paths start at the SRAM reads, which now launch earlier. Detailed
routing left no violation, and no stage reported a slew, capacitance or
fanout violation.

What stands
-----------

The 42 shift buffers sit after SLVT or x4 scan flops, whose clock-to-output
at the fast corner (24.5 to 27 ps) does not cover the SI hold time, the
uncertainty and the margin even at zero skew. The SRAM buffers cover the
50 ps hold time less the one-buffer lead, about 20 ps an input. The port
buffers follow from the constraints. The register buffers follow from the
balance between gated and free branches of the tree, which was not changed.

The 644 padding buffers (537 of them from the routed repair, for one
endpoint under the margin) come from the repair's own padding for coupling
and variation. The layout tool can be told to pad only the ends that miss
the margin: on the routed database of the second final run that took the
routed repair from 568 buffers to 2, with the flow's hold slack at +10.1 ps.
It was not taken, because the padding is what keeps sign-off's fast-corner
hold above the margin where sign-off's extraction reads worse
than the flow's (1.5 ps on layout-8).

Not run
-------

On the last layout the scan shift simulation (``make check-scan``) shifted
every chain, and the floorplan and scan check, run on the final database,
traced all 15,430 flops on the eight chains. The slack and electrical
checks of sign-off passed on it, as above.

Fault in the restitch
---------------------

A whole sign-off run on that layout then failed equivalence, with 9 of
15,432 registers whose next state differed from the synthesized netlist::

    FAIL  equiv        5 of 6 items passed, 851 s
            fail registers: 9 of 15432 registers' next states differ from the
            synthesised netlist: g_lane[0].u_lane.u_coef_buffer.assembly[113], ...

Repair at placement had put a functional inverter (``_079542_``, which
reads ``u_distributor.beat_words[49]``) at the head of one chain's path to
its scan output. The restitch walked back from the scan output through
that inverter, took its input as the chain's tail, and moved it to the new
last flop. The walk now stops at the first net that also feeds logic. The
netlist written right after the restitch then proves equivalent to the RTL
with the project's equivalence job, and the faulty one fails it::

    after the fix       Verdict: EQUIVALENT
    before the fix      Verdict: NOT-EQUIVALENT

The project's own equivalence job proves only the placed netlist, so it did
not see a fault that the clock tree stage made. Sign-off's equivalence
check of the final netlist is what caught it. The layout of the whole run
(layout-9 in the runs table) carries the fix.

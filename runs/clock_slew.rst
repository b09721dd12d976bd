Clock slew limit in the constraints
===================================

Sign-off holds every clock pin to 60 ps of slew at the typical corner. The
constraints now state that bar on both clocks, so the tree builder, the
timer's slew check and the flow itself see it at the corners that the flow
times::

    set_max_transition -clock_path 60 [get_clocks clk]
    set_max_transition -clock_path 60 [get_clocks pclk]

The SDC is read at SS and FF alike, and SS gives the slowest edges, so the
tree must keep 60 ps at SS. It then also meets the bar at TT.

Layout-9 against the limit
--------------------------

The released layout-9 was read in the layout tool one corner a session, with
the flow's own extraction of the final database, and the slew was read at
every pin of both clock networks: 15,344 register clock pins, the two lane
clock gates, the seven SRAM clock pins and both pins of the 372 tree buffers
on ``clk``, and 86 registers and 5 buffers on ``pclk``. The registers meet
the limit exactly, but the upper levels of the ``clk`` tree do not::

    6_final SS clk register 15344 pins worst   60.0 ps
    6_final SS clk buffer     372 pins worst   68.6 ps at clkbuf_2_0__f_clk/A (net clknet_1_0_0_clk)
    clkbuf_2_0__f_clk/A                    60.0   68.6   -8.6 (VIOLATED)
    clock slew 6_final: slow   clk     16099 pins  worst   68.6 ps  limit   60.0 ps    53 over

The tree builder aims ``CTS_MAX_SLEW`` at register clock pins only, and
reached 60.0 ps there. The 53 pins over the limit are inputs of tree
buffers on a few long trunk nets, where the aim does not reach:

================================  =====  ============  ========  =========================
net                               loads  routed wire   driver    worst load at SS
================================  =====  ============  ========  =========================
``clknet_1_0_0_clk``              4      121 um        BUFx4     68.6 ps
``clknet_2_1_0__017031_``         5      186 um        BUFx12f   68.5 ps (SRAM clock taps)
``clknet_3_4__f__017031_``        12     138 um        BUFx12f   65.7 ps
``clknet_3_5__f__017031_``        13     107 um        BUFx12f   64.9 ps
================================  =====  ============  ========  =========================

The first is the only trunk net driven by a BUFx4, and it drives one BUFx12f
and three BUFx8 inputs across 64 by 54 um. The others are the lane 0 nets
above the leaf buffers, each with 11 to 14 BUFx12f inputs, and the net that
also feeds three of the SRAM clock buffers. Sign-off's clock slew of 42.6 ps
at TT on layout-9 agrees with the worst register pin read here at TT
(43.0 ps), while the tree buffer inputs reached 60.8 ps at TT. Sign-off's
figure therefore counts register pins only, and the SDC limit is stricter
because the timer checks every pin of the clock network.

Fix
---

``CTS_MAX_SLEW`` was lowered from 60 to 55 ps. With the tighter aim, the
tree builder uses more and shorter trunk nets, and every pin of the routed
tree stays under 60 ps at SS. From the same placement as layout-9, the three aims gave:

=============  ==========================  =================================
aim            worst clock pin, SS / FF    pins over 60 ps
=============  ==========================  =================================
60 ps          68.6 / 58.7 ps              53 at SS
55 ps          57.7 / 47.6 ps              none
50 ps          89.6 / 63.5 ps              2 at SS, 1 at FF
=============  ==========================  =================================

At 50 ps the tree changed shape, and the survivor SRAM's clock buffer was
lifted onto the ``clk`` port net itself, whose wire to the root buffer then
reached 89.6 ps. Dropping BUFx4 from ``CTS_BUFFERS`` would also remove the
weak trunk driver of layout-9, but it was not tried, because 55 ps alone
was enough.

The flow's new clock slew report, ``flow::report_clock_slew``, runs beside
each report of the limits from the clock tree stage on. It writes
``build/flow/reports/STAGE_clock_slew.rpt`` with the worst pin of each clock
at each corner, and fails the stage when the timer finds a clock pin over
its limit. The clock tree stage only reports, because its placement
estimates put the SRAM clock wires at about twice their routed slew
(104.8 ps estimated against 54.8 ps extracted at SS on layout-9).

Results
-------

"Before" is the released layout-9. "After" is a whole ``make finish`` on
this branch, from synthesis on, with ``CTS_MAX_SLEW`` at 55 ps. The final
figures are read on the flow's extraction of the final database, the tree
figures on the placement estimates of the clock tree stage. Every figure is
the worst pin of the clock network, in ps.

============  ======  ========================  ========================
stage         clock   before (SS / FF / TT)     after (SS / FF / TT)
============  ======  ========================  ========================
final         clk     68.6 / 58.7 / 60.8        56.3 / 47.0 / 50.1
final         pclk    24.9 / 16.2 / 18.9        24.7 / 13.8 / 17.5
clock tree    clk     104.8 / 96.1 / 99.1       111.1 / 102.6 / not read
clock tree    pclk    29.8 / 17.7 / 21.5        30.1 / 17.9 / not read
============  ======  ========================  ========================

After the change the worst ``clk`` pin at SS is the clock pin of the lane 1
cost SRAM A, and the worst register pin is 54.2 ps. The run gave::

    clock slew 5_route: slow   clk     16087 pins  worst   56.3 ps  limit   60.0 ps     0 over
    clock slew 6_final: fast   clk     16087 pins  worst   47.0 ps  limit   60.0 ps     0 over
    limits 6_final: 0 slew, 0 capacitance, 0 fanout violations
    timing 6_final: worst setup slack 36.9 ps (3.3% of the clk period), TNS 0.0 ps, worst hold slack 11.5 ps

The ``clk`` tree has 359 buffers (365 on layout-9) and a skew of 9.3 ps at
the tree stage. The placement of this run differs from layout-9's, and its
setup slack is 36.9 ps against 47.5 ps.

The check was shown to fail once. With a scratch copy of the constraints at
20 ps, the final database of layout-9 gave::

    limits 6_final: 16194 slew, 0 capacitance, 0 fanout violations
    clock slew 6_final: slow   clk     16099 pins  worst   68.6 ps  limit   20.0 ps  16096 over
    FLOW FAIL: 32219 clock network pins are over their slew limit at 6_final

The same script on this branch's final database fails at 20 ps (30,723
pins over) and passes with the committed constraints.

Reproducing
-----------

You run the flow with ``make finish`` and read the reports named above. To
check a final database against another copy of the constraints, you write a
short script::

    source flow/lib.tcl
    flow::load_corners 6_final
    flow::read_built_constraints
    foreach corner {slow fast} { read_spef -corner $corner [flow::result 6_final.spef] }
    flow::report_clock_slew 6_final

and run it with ``make pnr-script SCRIPT=FILE SDC_FILE=COPY.sdc``. The
figures at TT come from a session that reads the TT libraries in place of
the SS ones, with the same database and extraction.

Not checked
-----------

- Sign-off was not run on the new layout, so its clock slew, setup, hold,
  electrical and clock checks with its own extraction are not known. Its
  electrical check now also reads the SDC's clock-path limit at every
  corner.
- The shift mode was not read separately. Its clocks carry the same limit,
  and the tree is the same.
- The trellis loop check, the hold census and the other project checks
  were not run on the new layout.
- The clock tree stage still reads the SRAM clock pins over the limit on its
  placement estimates (10 pins, up to 111.1 ps), and reports them without
  failing. Only the routed stages enforce the limit.
- The margin at SS is 3.7 ps. A later change of placement can use it up,
  and the routed stages will then fail.

First layouts through routing and sign-off
==========================================

These runs took the placed block through the clock tree, routing, the
routed repair, fill and GDS, and ran sign-off on the results. Every figure
comes from the flow's own logs (``build/flow/logs``) or from the sign-off
report of the run named. Timing at the slow and fast corners rests on the
SRAMs' typical views, so every path through an SRAM is an estimate.

You rebuild the last layout with::

    make gds pictures
    signoff run signoff/rdoq.toml --out build/signoff/full -j 8

Clock tree and hold margin
--------------------------

The SRAM clock pins are taken off the clock net before the tree is built
and put back on the register tree afterwards, because the tree builder
would otherwise clock them from a tree of their own. The first layout
repaired hold with a margin of 15 ps at both corners and took 8,482 hold
buffers. A margin of 10 ps took 4,960, and sign-off read the fast-corner
hold of that layout at +6.3 ps against the flow's +5.1 ps, so the margin
stays at 10 ps.

Slew on the cost write nets
---------------------------

The write data of the four cost SRAMs is one net a bit, about 260 um long
across the macro row. Hold repair after global routing put a ``BUFx2`` at
the head of eleven of these nets, which then broke the library's 320 ps
slew limit at the slow corner::

    FAIL  electrical   11 of 13 items passed, 1005 s
            fail slew/func/SS: 11 pins over; worst hold12811/Y 0.3811 ns (at most 0.32)

The limits are now repaired after the hold repair, and hold once more after
that, in both the clock tree and the routing stage. The next layout had no
slew, capacitance or fanout violation in the flow or in sign-off.

Clock slew at the SRAM leaves
-----------------------------

Hanging each SRAM on the nearest register leaf net added a wire of up to
60 um to that leaf, which slowed the edges at every register on it::

    FAIL  clocks       14 of 16 items passed, 1959 s
            fail slew/func/TT: 87.788 ps (at most 60), g_lane[1].u_lane.u_branch_metric.cost_select$_DFF_P_/CLK; 263 of 15434 pins over

Each SRAM now gets a leaf buffer of its own, a copy of the nearest leaf
buffer placed beside it on the same parent net, so that it is clocked with
the registers and its wire loads no register leaf. Port skew passed in the
same run at 22.4 ps against the limit of 55.6 ps.

Hold after routing
------------------

Extracted wires cost hold about 8 ps against the global-route estimate, so
the routed layout ended at +2.2 ps at the fast corner. The routed repair
(``flow/eco.tcl``) times the layout on extracted wires, repairs it, and
reroutes only the nets of new, resized and moved cells. It lifted hold to
+11.6 ps with no router violation, and the final stage now starts from it.

Markers between abutting macros
-------------------------------

The router leaves eight markers, one on each of M1 to M4 between each
coefficient buffer and the cost SRAM B behind it::

    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].u_lane.u_coef_buffer.u_sram.u_macro inst:g_lane\[0\].u_lane.u_cost_b.u_macro
        bbox = (92.6500, 79.9200) - (92.6640, 163.9200) on Layer M1

The floorplan places the coefficient buffer a whole number of sites after
cost SRAM B, and the 33.25 um macro is not a whole number of 0.054 um
sites, so the two obstructions stand 14 nm apart. Placing the two macros
edge to edge removes the markers: a scratch floorplan with that one change
routed with no marker at all (layout-4a). The floorplan script is not
changed here, so the markers stay in the layouts below.

Sign-off
--------

The whole run on layout-4 was stopped in its DRC step, because its
netlist had been synthesized from RTL older than the testbench, and the
workload then failed on the final netlist::

    ERROR power        0 of 1 items passed, 1574 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: block 6 (size 1) result beat 0 of 32

Before it was stopped, it passed lock, design, size, bench, coverage,
crossings, equiv, lvs, grid, placement, electrical, parasitics, slack (36
of 36 items), corners and macros, and structure failed only on the two
unread APB address bits, which are now listed. In 31 of its 113 DRC
windows, these rules beyond the stock list had markers: ``M4.S.2`` (70),
``GCUT.AUX.1`` (48), ``M4.W.5`` (18), ``V1.M2.EN.2`` (8), ``M2.A.1`` (6),
``M5.W.5`` (4), ``M2.S.2`` (2) and ``M2.S.6`` (2). Their causes have not
been traced yet.

Layout-6 was rebuilt from synthesis on the current RTL. Its whole run was
stopped when the floorplan changed to a 2:1 die, and layout-7 was built on
that floorplan (core 327.02 x 161.46 um). A whole run on layout-7 has been
started.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Logic cells
     - Hold and routed repair cells
     - Sign-off
   * - layout-4
     - +42.9
     - +8.1
     - 75,012
     - 5,871
     - slack pass, stopped in DRC
   * - layout-5
     - +28.5
     - +11.6
     - 75,530
     - 5,091 before the routed repair
     - not run
   * - layout-6
     - +43.9
     - +12.4
     - 74,728
     - 4,195 at the tree, 713 at global routing, 1,853 changed in the routed repair
     - stopped
   * - layout-7
     - +42.1
     - +12.2
     - 75,159
     - 4,100 at the tree, 650 at global routing, 1,840 changed in the routed repair
     - started

Setup and hold are the flow's figures on extracted wires, with both corners
loaded. Of the cells that repair added on layout-7, 221 stand in chains
ahead of SRAM inputs (189 at the tree, 32 at global routing).

Not checked
-----------

The clock slew at the typical corner has not yet been measured on a layout
with the SRAM leaf buffers, and the DRC markers beyond the stock list have
not been traced to their cause.

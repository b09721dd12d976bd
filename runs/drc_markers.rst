DRC markers of the layout-4 windows
===================================

The sign-off DRC check runs the flow's KLayout deck for ASAP7 on a sample
of windows of the die. Its whole run on layout-4 was stopped in the DRC
step. By then it had checked 31 of its 113 windows, and the window reports
held markers of eight rules that stock blocks do not break. This record
traces each of those markers to the shapes under it and compares the same
configuration in layout-8, the layout that passed sign-off.

Layout-4 rebuilt
----------------

Layout-4 was built from the RTL of commit 471931f with the flow of commit
40145a5. You rebuild it in a worktree of its own::

    git worktree add --detach ../wt-l4 40145a5
    cd ../wt-l4 && git checkout 471931f -- rtl
    make THREADS=4 LAYOUT_THREADS=4 gds

The rebuilt layout has the die of layout-4 (329.13 x 166.86 um), the same
macro places (cost SRAM B of lane 0 at x 59.40 um and the coefficient
buffer 14 nm from it at 92.664 um), +42.9 ps setup and +8.1 ps hold, and
the eight router markers between abutting macros. Inside eight of the
checked windows (0, 5, 9, 12, 16, 21, 28 and 33), with the 2.5 um next to
each window edge left out, the rebuilt GDS and the window GDS differ by no
area on any of the layers gate, gate cut, M1 to M5 and V1 to V4, over 500
to 10,000 shapes a layer. The layout tool ran on four threads here against
eight for layout-4, and gave the same wires.

How the windows are cut
-----------------------

Each window GDS holds every flattened shape that touches a 10 um tile
(the die width over 33, 9.974 um, for layout-4) grown by about 0.6 um.
Shapes are kept whole or left out whole, and never clipped. A window edge
can therefore pass between the parts of one wire or one cell: a via pad
is kept while the wire it ends is left out, or a cell's gate cut is kept
while its gate, 17 nm further out, is left out.

A marker is counted here as standing in the margin when it lies outside
the tile and inside the 0.6 um around it.

Markers and causes
------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers (windows)
     - Where
     - Cause
     - Layout-8
   * - M4.S.2
     - 70 (21, 33)
     - 35 pins of cost SRAM B: the west pin edge of lane 0's (x 59.42 to 59.45 um, ``rd_out[0]`` to ``rd_out[61]``) and the east pin edge of lane 1's (x 269.61 to 269.64 um, ``rd_out[56]`` to ``rd_out[128]``). 64 lie inside the tiles
     - The SRAM abstract. Of the 523 signal pins of ``fakeram7_256x256``, 131 overlap a supply strap in y, and the strap begins 24 nm from the pin (pin x 0 to 0.024 um, strap from 0.048 um), against 40 nm for M4. The wire that ends on the pin has the same end
     - Still present: 821 pin-strap pairs over the seven SRAMs (6 x 131 + 35 in ``fakeram_256x64``), the same as in layout-4
   * - GCUT.AUX.1
     - 48 (16)
     - All in the margin, in the edge site of ordinary cells (``SDFHx1``, ``BUFx2``, ``OA332x1``, ``INVx1``, ``XNOR2x2`` and others) at x 29.2 to 30.6, 99.0 to 100.4, 129.0 to 130.3, 168.9, 198.8 to 200.1, 228.7, 259.9 and 299.8 um
     - Window cut: the gate cut over the cell's edge site (0 to 54 nm) touched the window, and the gate at 17 to 37 nm did not
     - 0 gate cuts without a gate over the whole die (2,589,181 gate cuts), against 0 of 2,617,925 in layout-4
   * - M4.W.5
     - 18 (8)
     - All in the margin: 40 nm M4 pads of ``VIA34`` and short wire pieces
     - Window cut: the wire that the pad ends lay outside the window
     - Clean in the full layout at every place
   * - V1.M2.EN.2
     - 8 (12, 16, 23, 35)
     - All in the margin: stacked ``VIA12`` and ``VIA23`` at x 90.36, 208.84 and 238.75 um
     - Window cut: only the 28 nm M2 pads of the stack were kept, which end exactly 5 nm beyond the cut, and the M2 wire lay outside
     - Clean in the full layout at every place
   * - M2.A.1
     - 6 (9, 17, 18, 20)
     - All in the margin: M2 pieces of 18 x 18 to 23 x 18 nm
     - Window cut: pieces of longer M2 wires
     - Clean in the full layout at every place
   * - M5.W.5
     - 4 (16, 29)
     - All in the bottom margin: M5 pieces 26 to 42 nm long
     - Window cut: pieces of longer M5 wires
     - Clean in the full layout at every place
   * - M2.S.2
     - 2 (28)
     - In the margin at x 289.83 um, y 69.52 and 73.87 um: the M2 pads of a ``VIA12`` and a ``VIA23`` on adjacent tracks, 18 nm apart
     - Window cut: the pads end wires of 0.59 and 1.89 um that lay outside, so only their short edges faced each other
     - Clean in the full layout at every place
   * - M2.S.6
     - 2 (28)
     - The same two places as M2.S.2
     - As M2.S.2
     - Clean in the full layout at every place

Seven of the eight rules are made by the window cut. All 88 of their
markers stand in the margin, and at each of them the full rebuilt layout
holds the gate or the rest of the wire that the window left out. With
those shapes in place, every gate cut meets a gate, every M2 piece is over
504 nm2, every M4 and M5 piece is over 44 nm, every V1 has more than 5 nm
of M2 beyond it, and the facing M2 pads are ends of long wires at the
normal track spacing. No layout change caused them and none removed them.
The layout-8 sign-off windows hold the same kind of markers (138
GCUT.AUX.1, 72 M4.W.5, 20 V1.M2.EN.2, 20 M2.A.1 and 4 M5.W.5, all in the
margin, all clean in the full layout-8). The drc list of that run
(``drc/violations.txt``) holds none of them, and the check passed.

M4.S.2 is a fault of the SRAM abstract, not of the router or the
floorplan. Its markers stood at the pin edges of the cost SRAMs B, not at
the 14 nm gap between each coefficient buffer and its cost SRAM B, so the
abutment of commit e0f3f9f did not remove them. Layout-8 keeps all 821
pin-strap pairs. Five windows of its sign-off sample reach SRAM pin
edges (4, 88, 98, 105 and 107, at both coefficient buffers, cost SRAM A of
lane 1 and the survivor memory). Their reports hold 42 M4.S.2 markers, 32
of them inside the tiles, all inside the SRAM outlines. The drc list of
that run holds none of them, so markers inside a kit SRAM outline are not
counted by the check.

Fix
---

Nothing in the flow fixes M4.S.2 at its cause. The pin and the strap are
both in the kit's abstract of the SRAM, and the router only ends a wire on
the pin. The fix belongs to the SRAM abstract, where each strap must start
at least 40 nm from the pin edge (x of 0.064 um or more) or stop short of
the pin rows. The kit's files are not changed in this project. You list
the pins concerned with::

    scripts/sram_pin_spacing.py $FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef \
        $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef

which reports::

    fakeram7_256x256.lef: 131 pins closer than 0.04 um to a strap, at [0.024] um
    fakeram_256x64.lef: 35 pins closer than 0.04 um to a strap, at [0.024] um

The other seven rules need no fix, because the layout holds none of their
configurations.

Queries
-------

The markers were read from the window reports with the KLayout report
database, and each window's tile was found from the shapes it holds. The
gate cuts over the whole die were counted on the final GDS with a deep
region::

    gate = db.Region(top.begin_shapes_rec(layout.find_layer(7, 0)), store)
    gcut = db.Region(top.begin_shapes_rec(layout.find_layer(10, 0)), store)
    lone = gcut.not_interacting(gate)

At each marker in the margin, the shapes of the full layout within 60 nm
were compared with the window's, and the marker's own condition was
tested on the merged shapes of the full layout (for example
``region(7, probe).interacting(marker)`` for a gate cut, and the merged M2
area for M2.A.1).

Not checked
-----------

The other 82 windows of the layout-4 run were drawn but never checked, so
any marker in them is unknown. The tile size and the 0.6 um margin were
found from the shapes that the windows hold, to within a few nm. The deck
was not run over either die. The router markers of the 14 nm gap between
abutting macros never fell in a checked window, so it is not known which
rules of the deck they would have broken. Layout-8 has no such gap (both
coefficient buffers abut their cost SRAM B at 0 nm).

Draws on layout-9
-----------------

Layout-9, which carries the hold changes of the hold buffer census, was
checked in four draws of 116 windows: the default draw of its record run
and seeds 2, 3 and 4 (runs record Sign-off and release 1.0 of layout-9).
Sign-off found no marker beyond the stock list in any of them. Their window
reports hold the same kinds of uncounted markers as layout-8's (GCUT.AUX.1,
M4.W.5, M4.S.2, V1.M2.EN.2, M2.A.1 and M5.W.5), and ``sram_pin_spacing.py``
still lists the 821 pin-strap pairs of the SRAM abstracts. Those markers
were not traced one by one on layout-9.

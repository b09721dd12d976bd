Idle ECO: STATUS.IDLE and ID revision 2 on the release 1.1 layout
=================================================================

Revision 2 adds ``STATUS.IDLE`` and changes ``ID`` to 0x5244_0002 as a
metal-only ECO on the release 1.1 database (layout-11, final DEF SHA-256
``c4d0f37d``). ``make idle`` rebuilds that database with the flow of
release 1.1, checks its hash, edits the netlist by ``eco/idle/edits.tcl``,
routes the touched nets with every other wire held, splices them into the
base DEF and writes ``build/idle/results/7_idle``. The figures below come
from ``make idle`` at commit 5fc9d58 in the working build and, where a
sign-off run is named, from that run.

The change
----------

``IDLE`` is the AND of the distributor's idle term (no beat in its input
buffer and a first beat expected), no lane busy, and an empty output
buffer in the merger (specification, section Metal-only changes). Every
term already has a register or a gate in the base, so the ECO needs seven
spare gates and no spare flop. The ``ID`` change needs no spare: bit 0
and bit 1 of the ``pclk`` read mux exchange their read terms on existing
gates, and the OR2 that bit 0 no longer needs gives bit 1 its term.

.. list-table::
   :header-rows: 1

   * - spare
     - group, place (um)
     - drives
     - why this one
   * - ``spare_18_nand2_0``
     - 18, (131.98, 39.42)
     - ``idle_buffer_held``
     - nearest group to the distributor's ``head_valid`` and ``spare_valid``
   * - ``spare_18_nor2_0``
     - 18, (132.30, 39.42)
     - ``idle_distributor``
     - same group, beside ``expect_first``
   * - ``spare_21_nand2_0``
     - 21, (218.38, 39.42)
     - ``idle_lane_busy``
     - nearest group to the gates of each lane's busy bit
   * - ``spare_20_nand2_0``
     - 20, (196.78, 39.15)
     - ``idle_front_held``
     - between the distributor and the merger's output register
   * - ``spare_20_nor2_0``
     - 20, (197.26, 39.42)
     - ``block_idle``
     - same group, so that one net alone climbs to the core registers
   * - ``spare_43_buf_0``
     - 43, (174.96, 87.75)
     - ``block_idle_buffered``
     - in the centre gap, 70 um up the climb
   * - ``spare_60_ao22_0``
     - 60, (152.39, 161.46)
     - ``status_bit3``
     - nearest group to the response register of bit 3

Five pins of base cells move: ``_067713_`` (the AO32 before
``response_data[3]``) takes the read strobe on A2 and ``status_bit3`` on
A3; ``_084438_`` and ``_067656_`` (``apb_prdata[0]`` and ``[1]``) exchange
their terms, and the OR2 ``_083387_`` takes ``response_data[1]``.

Routing
-------

The ECO touches 28 nets: 16 base nets, 5 tie nets of the used groups and 7
new nets. Twelve lost a pin and are routed anew; the rest keep their wires
and get branches. Every other net (74,073) is turned into special wiring in
a scratch database, so that the router cannot move it, and the routed nets
are spliced into the release 1.1 DEF. New wire lies on M1 to M4 only
(M2 32 um, M3 316 um, M4 296 um of routed wire). Three old segments on M5
(4.7, 2.9 and 2.3 um, with their V4 vias) go away: two served pins that
moved, and the third belonged to ``_017670_``, which the router routes
anew because its wire left the ECO's layers. The masks that change are
therefore M1 to M4 with V1 to V3, and M5 and V4 where those segments are
removed. V5 to M9, the power mesh on M8 and M9 and the pins are unchanged,
which sign-off's frozen check holds.

.. code-block:: text

   eco: 7 spares used, 28 nets touched, 12 of them lost a pin
   eco: 74073 nets held as special wires
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 wiring faults
   eco: 0 violations on wires, 0 between macros

The first layout of the ECO drove the climb from the south band to the
core registers (173 um) with the NOR2 alone, and the flow read 379 ps of
slew at SS on the AO22's input against the 320 ps limit. A spare buffer in
the centre gap splits it into 74 and 97 um, with 110 ps of slew at the far
end.

New paths
---------

From the ECO report (flow extraction), the worst path through each new
net:

.. list-table::
   :header-rows: 1

   * - through
     - endpoint
     - SS setup
     - FF hold
   * - ``block_idle``, ``block_idle_buffered``
     - ``response_data[3]``
     - +458.1 ps
     - +150.5 ps
   * - ``status_bit3``
     - ``response_data[3]``
     - +458.1 ps (+806.0 ps from the address decode)
     - +55.3 ps
   * - ``_033435_`` (ID bit 1)
     - ``apb_prdata[1]``
     - +931.7 ps (crossing bound)
     - +89.0 ps
   * - ``_017033_`` (ID bit 0)
     - ``apb_prdata[0]``, ``response_data[0]``
     - +927.5 ps
     - +36.1 ps

Before and after
----------------

The flow's own timing of the base, read from its DEF in the same script,
and of the ECO:

=========================  ============  ============
figure (flow extraction)   base          ECO
=========================  ============  ============
setup at SS                +28.3 ps      +28.3 ps
hold                       +9.8 ps       +9.8 ps
trellis loop               +32.8 ps      +32.8 ps
clock slew, SS             58.7 ps       58.7 ps
slew, cap, fanout misses   0             0
=========================  ============  ============

The base's own final stage reads +30.4 ps of setup and a +34.7 ps loop from
its database; read from its DEF, the same layout reads +28.3 and +32.8 ps,
so the table compares like with like.

The project's checks on the ECO layout (``make idle-checks`` with the
flow's extraction) passed: scan shift through all eight chains (chain 7
from ``spare_60_flop_1``), the reset check on the patched RTL, SLVT 4.35%,
the loop, outline and floorplan, and the spare check with the list of used
spares. Without that list the spare check fails on exactly the seven used
spares (20 faults), and with a listed spare that is still tied it fails too
(the spare check's self-test).

What failed on the way
----------------------

- The first route took every touched net anew. Keeping the wires of the
  nets that only gain a pin now leaves most of their wiring as it was
  (``_015315_`` keeps 23 of its 23 wire statements, ``_017668_`` 31 of 32).
- Letting the detailed router reach M5, so that ``_017670_`` could keep its
  M5 segment, put 268 um of new wire on M5, so the ECO stays on M2 to M4.
- The climb's slew, above.
- A first sign-off run of the ECO configuration passed lock, design,
  bench, coverage, crossings, equiv and frozen (13 of 13) before it was
  stopped for the slew fix.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of 2b44b3d
with an empty build folder rebuilt the release 1.1 base with its final DEF
byte for byte, signed it off (``SIGNOFF PASS rdoq: 28 passed``), built the
ECO (final DEF SHA-256 ``523f7da5``, equal to the working build's) and
signed off ``signoff/rdoq_idle.toml``::

    PASS  frozen       13 of 13 items passed
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rdoq_idle: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: failed: none

The figures of the ECO equal release 1.1's at sign-off: setup +36.2 ps at
SS (TT +333.0, FF +402.5), hold +27.9 ps at SS and +9.9 ps at FF, shift
+4,138 ps, clock slew 33.8 ps at TT, skew 19.3 ps, port skew 6.7 ps, IR
drop 0.92%, 56.3 mW, DRC 0 beyond the stock markers, and cells added,
removed, moved and resized 0 with 28 nets rerouted. The loop check on
sign-off's parasitics reads +41.9 ps, as on release 1.1, and every project
check passed. The port budgets at SS from the ECO's models are coef 391.0 /
408.8 ps, res 422.9 / 398.8 ps and apb 565.5 / 194.5 ps, against 633 and
4,700 ps. 17 of sign-off's 116 DRC windows hold wire of the rerouted nets
(``scripts/drc_windows.py``: windows 6, 8, 15, 36, 40, 56, 57, 58, 66, 88,
91, 94, 98, 105, 106, 109 and 110), and none has a marker beyond the stock
rules.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` in a fresh clone of 00253d1
(the commit that holds the record run's ``runs/signoff.csv``) with an empty
build folder rebuilt the base (final DEF ``c4d0f37d``) and the ECO (final
DEF ``523f7da5``), both byte for byte as in the record run, and signed off
both configurations::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       13 of 13 items passed, 558 s
    PASS  drc          3 of 3 items passed, 4056 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdoq_idle: 30 passed; not applicable: antenna, rebuilt, levels, faults
    handoff-check: 5 passed, 0 failed
    handoff-selftest: every damaged view was caught
    pass rdoq.lef: equal to the reference in 2727 lines, byte for byte
    pass rdoq_pins.txt: equal to the reference in 333 lines, byte for byte
    signoff: failed: none

Every figure of sign-off's reports equals the record run's, on both
configurations, and the project's checks passed on both layouts (loop
+41.9 ps on each). Against the record run, the ECO's models, abstract,
netlist and pin order are identical; its SPEF differs only in its date
line and its GDS only in the dates of its 190 library and structure
headers. The base's views are identical to the record run's in the same
way. The run took 2 h 50 min (base sign-off 58 min, ECO sign-off 71 min).

Equivalence of the final netlists
---------------------------------

Sign-off's ``rtl`` check passed on both configurations, but with a note
that it is not a full proof: 478 (base) and 479 (ECO) of its 48,152 compare
points, all in the squares of the branch metric, rest on 20,000 random
cycles. Its ``equiv`` check, of the ECO netlist against the synthesized
patched RTL, has no such note. After the release commit, the project's own
equivalence job (the one that ``make ci`` runs on the placed netlist) was
given the final netlists:

.. list-table::
   :header-rows: 1

   * - target
     - netlist and reference
     - result
   * - ``make equiv-final``
     - ``6_final.v`` against the RTL
     - equivalent, proved in 28 s
   * - ``make idle-equiv``
     - ``7_idle.v`` against the patched RTL
     - equivalent, proved in 28 s
   * - the same job on a copy of ``7_idle.v`` with ``spare_18_nand2_0`` made an AND2
     - against the patched RTL
     - fails (no proof; 15,913 points differ)

Both proofs hold ``scan_en`` at 0 and leave the registers' start state
free, as the job does on the placed netlist; they set aside the 761,278
instances that drive no compared point (756,321 of them fill cells, the rest cells such as the unused spares).
The job's proof stands beside sign-off's check and does not change its
verdict.

Not checked here
----------------

- The three removed M5 segments change the M5 and V4 masks. Holding them
  would take an ECO mapping that keeps the two pins they served.
- The ECO's final stage reads the spliced DEF without the platform's wire
  values, so its flow report reads about 2 ps of setup pessimistically
  (runs/def_timing.rst). Sign-off's figures do not depend on it.

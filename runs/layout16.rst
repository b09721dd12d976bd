Layout-16: the crossing's request start under reset (release 1.6)
=================================================================

Layout-16 is revision 2 with one RTL change, laid out again from the
committed flow and settings in release 1.5's outline (296.406 x 148.23 um)
with its pins and pin order. Its final DEF has SHA-256 ``29b353e1``; the
flow built it in 2 min 49 s at 8 threads (tools/logs/layout16.txt).

.. image:: ../doc/images/rdoq_layout.png
   :width: 600

The RTL change
--------------

After an odd number of core-register accesses the request toggle of the
APB crossing is 1. An APB reset forces the core registers' acknowledge
toggle to 0 at once, in ``clk``, while the request toggle is cleared on the
``pclk`` side two or three ``pclk`` edges later and reaches ``clk`` through
``u_request_sync`` two edges after that: 20 to 30 ``clk`` cycles in which
the synchronized request differs from the acknowledge. The start term did
not look at the reset, so the core registers decoded the held request
word in each of those cycles. The error bits, which the APB reset keeps,
load ``error_clear`` and ``sequence_error`` from that decode, so a held
write of 1 to ``ERROR`` cleared a FRAME error set after it, and a held
``CTRL.CLOSE``, with the window now closed, set ``ERROR.SEQUENCE``. The
same held decode loaded the response and table-update registers, which
the reset held or which nothing read.

6a681de qualifies ``start`` with the crossing reset (``rst`` or the ``clk``
copy of ``presetn``). Every register that reads the request word loads
through ``start``, so none acts on it in reset. After either reset of the
minimum length the ``pclk`` side has cleared the toggle, and
``u_request_sync`` shows it, before the ``clk`` side leaves reset: the
toggle is 0 within 3 ``pclk`` edges and 2 ``clk`` edges of the reset's
start, against 4 ``pclk`` cycles and 8 ``clk`` cycles of reset and 2
``clk`` edges of synchronizer after it. The sign-off configuration's
qualified crossing of the request word now gives that reason and lists the
eight registers that it feeds; sign-off's crossing check passed with it
(290 crossing rows, each request-word row to one of the eight).

The extra bench ``tb/rdoq_reset_hold_tb.sv`` shows the change::

    RTL of eea0c2a (before):
    extra-bench: reset=apb: FAIL BENCH FAIL: frame_apb_reset_odd: ERROR after the APB reset 00000000, expected 00000001 (2 of 4 cases failed)
    extra-bench: reset=core: BENCH PASS in 0.4 s
    RTL of 6a681de:
    extra-bench: reset=apb: BENCH PASS in 0.4 s
    extra-bench: reset=core: BENCH PASS in 0.4 s

The second failing case was ``close_apb_reset_odd`` (``ERROR`` 4, expected
0); the even cases passed before and after. ``make port-compare`` on
6a681de found no difference from release 1.3 in the 12 locked runs,
``make survivor-compare`` none for any survivor patch, and the latency
check passed.

ECO or layout
-------------

The change adds one term to ``start``, which feeds the load enables and
next states of the 72 flops of the eight registers above. Synthesis keeps
no net named ``start``: its logic is merged into those cones, so an ECO on
layout-15's database would have had to change each cone with spare gates,
which was not tried. The flow instead rebuilds the whole block from the
committed files in about three minutes, repeatably byte for byte, so the
block was laid out again, and the first run met every target. There is
no ECO script or patch for this release.

The flow
--------

Synthesis estimated the 1,000 ps clock missed by 69 ps on the ACS path of
lane 1 (layout-15's synthesis: 6 ps), for an RTL change far from it; the
mapping of the ACS moved with the netlist around it. Placement then
closed at -1.2 ps on two endpoints of lane 1's branch-metric output
terms, and the tree stage's repair made up for it, as on earlier layouts.

.. list-table:: Flow timing of layout-16 (ps at SS, flow extraction)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - trellis loop
     - ACS terms
   * - placed
     - -1.2 (2 endpoints)
     - +7.0
     - +9.2 (class loop +17.6)
     - +13.4
   * - clock tree, repaired
     - +21.8
     - +8.0
     - +27.1
     -
   * - global route, repaired
     - +22.5
     - +8.1
     - +35.3
     -
   * - routed
     - +23.0
     - +0.3
     - +34.7
     - +36.9
   * - final
     - +23.0
     - +8.2
     - +34.8
     - +36.9

The global route had no overflow on any layer: M2 10.75%, M3 16.73%, M4
23.48%, M5 7.55%, M6 20.70%, M7 8.19% (layout-15: 9.53, 16.24, 22.91,
7.20, 20.62, 7.33). Its tightest place is at (153.9, 45.6) um, in the
corridor above the survivor SRAM, at 92% of what detailed routing fills
with ease (layout-15: 109%), with no part of the die above 100%. The
router left 0 violations.

.. image:: layout16/congestion_16.png
   :width: 600

The hold census of the final database (``CENSUS_STAGE=6_final make
pnr-script SCRIPT=scripts/hold_census.tcl``) counts 945 hold buffers: 719
before SRAM inputs, 142 at ports, 23 on shift paths, 22 on functional
paths, and 39 that serve no endpoint (layout-15: 914 and 45).

Sign-off
--------

.. list-table:: Layout-16 and layout-15 in their record runs
   :header-rows: 1

   * - figure
     - layout-16
     - layout-15
   * - setup at SS / TT / FF (ps)
     - +31.0 / +237.6 / +296.4
     - +39.2 / +256.7 / +310.2
   * - hold at SS / TT / FF (ps)
     - +17.7 / +12.9 / +5.4
     - +24.1 / +12.8 / +5.6
   * - trellis loop / ACS terms (ps, loop check)
     - +38.5 / +43.3
     - +42.4 / +61.6
   * - shift setup at SS (ps)
     - +4,147.9
     - +4,131.3
   * - clock latency / skew / slew at TT / port skew (ps)
     - 297.6 / 18.8 / 31.5 / 8.6
     - 285.3 / 16.0 / 30.6 / 6.2
   * - synthesized / placed cells
     - 51,138 / 58,197
     - 51,128 / 57,750
   * - cell area (um2)
     - 10,604.7
     - 10,541.6
   * - SLVT share
     - 10.02% (5,821 of 58,107)
     - 9.63%
   * - wire length (um)
     - 533,141
     - 513,641
   * - block power, TT, sustained segment (mW)
     - 21.763
     - 20.268
   * - power with the SRAMs (mW)
     - 55.500
     - 54.000
   * - IR drop VDD / VSS
     - 0.86% / 0.78%
     - 0.89% / 0.81%
   * - DRC in 90 of 450 windows
     - 0 (53,737 stock markers in 13 rules)
     - 0 (53,731 in 14 rules)

The whole rise of the block's power is in the clock tree. Layout-15 was
built again from 4166dd7 (the same final DEF, ``90e43bc9``) and sign-off's
power check run on it alone (``--only power``): total 54.0 mW, clock
6.274 mW, sequential 11.497 mW, combinational 2.498 mW, SRAMs 33.731 mW.
Layout-16 gives 55.5 mW, clock 7.773 mW, sequential 11.477 mW,
combinational 2.513 mW, SRAMs 33.737 mW: +1.499 mW in the clock and a few
uW elsewhere. The tree stage built 1,744 clock buffers on layout-16 (887
BUFx12f, 475 BUFx8, 382 BUFx4) against 1,381 on layout-15 (662, 425,
294), with 52,672 um of clock wire against 49,538 um, and a latency of
315.7 to 331.0 ps against 308.6 to 320.4 ps at its own estimate. Its log
gives 1,343 leaf buffers against 1,097, paths 9 to 12 buffers deep against
8 to 9, more buffers of small fanout (4 to 10 sinks), and a clock gate
reached 250.4 ps ahead of the last register against 191.7 ps. Why the tree
stage built a fifth more buffers for the same registers in the same
outline was not traced further; the block stays 3.1 mW under its
24.872 mW goal.

Runs
----

- Record run: ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh
  clone of 6a681de with an empty build folder, 49 min: ``SIGNOFF PASS rdoq:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, record``,
  ``checks passed``, ``handoff-check: 5 passed, 0 failed``, every damaged
  view caught, the abstract's 332 pins and the pin order equal to release
  1.4's, ``signoff: failed: none``. Its mutant check, with the extra
  benches of the saturation script, caught 29 of 30 (survivor 9) and 20 of
  20 in control logic; coverage 100% of lines and branches.
- Release runs: the first, of aade001 (51 min), built the same final DEF and
  passed every check but one: sign-off's faults check failed
  ``start_in_crossing_reset``, because the patch carried the start term's
  old one-line comment as context and did not apply to the committed RTL
  (``1 out of 1 hunk FAILED``); sign-off counts that as a fault not
  caught. Its project checks, views and pin comparison passed. d406944
  writes the patch against the committed file, and ``signoff run --only
  faults`` caught both faults. The release run of d406944 (53.5 min, fresh
  clone, empty build folder): ``SIGNOFF PASS rdoq: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels``, record 21 of 21, goals 3
  of 3, faults 2 of 2, mutants 28 of 30 on the design's bench alone
  (survivors 9 and 21) and 20 of 20 in control logic, coverage 100% of
  lines and 99.8% of branches, ``checks failed: none``, ``handoff-check: 5
  passed, 0 failed``, every damaged view caught, the pins equal to release
  1.4's, ``signoff: failed: none``. The final DEF was ``29b353e1`` again;
  the LEF, models, netlist, pin order and SDCs equal the record run's byte
  for byte, the SPEF differs in its date line, and the GDS in 1,086 bytes
  with its geometry equal by KLayout's layout comparison.
- DRC draws on the release run's GDS: ``signoff run signoff/rdoq.toml
  --only drc --seed 2`` and ``--seed 3``, 90 windows each: 0 violations in
  both (53,313 and 52,978 stock markers in 14 rules, not judged).
- ``make equiv-final`` on the same final database: EQUIVALENT in 22 s
  (tools/logs/equiv_final_layout16.txt).

Short excerpts of both sign-off reports are in
``runs/layout16/signoff_excerpts.txt``.

Hold gap between the flow's extraction and sign-off's
=====================================================

Layout-9 repairs hold with a 10 ps margin (``HOLD_MARGIN``) on top of the
10 ps hold uncertainty of the constraints, and 655 of its 1,543 hold buffers
pad endpoints that already meet that margin in the flow. The margin stands
for the difference between the flow's extraction (``6_final.spef``, written
in the final stage) and sign-off's extraction of the same layout. This record
measures that difference endpoint by endpoint on the release run of layout-9.

Method
------

``scripts/hold_gap.tcl`` loads the final database with one corner's views
alone, reads the flow's constraints as the final stage does, reads one SPEF
and writes the least setup and hold slack of every endpoint. It stops when a
loaded net is missing from the file. Both extractions are timed in the same
session setup on the same database, so the difference is that of the
parasitics alone. ``scripts/hold_gap.py`` joins the flow's and sign-off's
files of each corner and prints the gap, flow slack minus sign-off slack, by
endpoint class. A positive gap means that the flow reads the endpoint better
than sign-off does.

Timed with sign-off's SPEF, the scripts give the worst slacks of sign-off's
own report (setup +52.3 ps at SS, hold +11.9 ps at FF, hold +28.9 ps at SS).

Cause
-----

The cut layers are not the cause. The flow sources the platform's
``setRC.tcl`` in every stage, and its ``set_layer_rc -via`` lines set the
database's cut resistances, so ``6_final.odb`` already holds 17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. Sign-off reads the
layout from the DEF, which carries no cut resistance, and sets the same
values before its extraction. V9 is 0 in the flow and 6.3 ohm in sign-off,
which no signal net uses. A single via reads 17.07 to 17.2 ohm in both
files. Setting the cut resistances again from ``setRC.tcl`` before the
extraction (``scripts/hold_gap_extract.tcl``) gives a SPEF identical to the
one extracted without it, and every slack within 0.001 ps of the flow's.

The gap comes from capacitance. With the same rules file, the layout tool's
extractor reads more capacitance than sign-off's extractor and slightly less
wire resistance:

.. list-table::
   :header-rows: 1

   * - figure, 73,796 nets
     - flow
     - sign-off
   * - total capacitance
     - 82.46 pF
     - 75.68 pF
   * - capacitance a net, median ratio to sign-off
     - 1.168
     -
   * - total resistance
     - 23.40 Mohm
     - 23.83 Mohm
   * - resistance a net, median difference
     - -2.8 ohm
     -
   * - resistor segments
     - 724,074
     - 646,120

The extra load slows every net in the flow, so data paths arrive later and
hold reads better, by most on long nets with little slack to lose (the cost
SRAM write data and the scan enable tree), while setup reads worse by about
the same amount. The extractor's coupling threshold, search reach and context
depth, given at sign-off's values, changed nothing. Its older engines
(``set_extraction_version``) read 11% more capacitance than sign-off instead
of 17%, but widen the largest hold gap at FF to 8.1 ps.

Results
-------

Gap in ps, flow slack minus sign-off slack (median, 95th percentile, max,
min). The cut-resistance column is the re-extraction with the cut layers
set from ``setRC.tcl``. Its tables equal the flow's to the last digit.

.. list-table:: Hold at FF
   :header-rows: 1

   * - class
     - endpoints
     - flow's extraction
     - with cut resistances set
   * - scan input (SI)
     - 15,430
     - +0.48, +0.94, +4.05, -6.56
     - the same
   * - scan enable (SE)
     - 15,346
     - +2.08, +3.58, +4.62, +0.26
     - the same
   * - SRAM input
     - 1,670
     - +0.81, +2.73, +6.85, -15.72
     - the same
   * - register D
     - 15,424
     - +0.61, +1.81, +5.06, -1.87
     - the same
   * - port
     - 140
     - -0.03, +1.08, +3.82, -2.46
     - the same
   * - all (two clock gate enables too)
     - 48,012
     - +0.73, +2.92, +6.85, -15.72
     - the same

.. list-table:: Hold at SS
   :header-rows: 1

   * - class
     - endpoints
     - flow's extraction
     - with cut resistances set
   * - scan input (SI)
     - 15,430
     - +0.69, +1.58, +6.55, -6.92
     - the same
   * - scan enable (SE)
     - 15,346
     - +4.43, +6.68, +9.38, +0.86
     - the same
   * - SRAM input
     - 1,670
     - +2.77, +6.14, +11.88, -12.49
     - the same
   * - register D
     - 15,424
     - +1.19, +2.79, +9.61, -4.30
     - the same
   * - port
     - 140
     - -0.04, +2.64, +6.78, -3.64
     - the same
   * - all
     - 48,012
     - +1.36, +5.94, +11.88, -12.49
     - the same

Setup at SS reads the other way (median -3.5 ps, 95th percentile -0.5,
largest -20.5 ps on a register). Where the hold margin decides, the gap is
smaller. Of the 18,428 hold endpoints under 30 ps at FF, the gap has a 95th
percentile of +0.99 ps and a largest value of +4.87 ps (a register D). At
SS only three scan inputs are under 30 ps, with no gap.

The largest gaps all lie on SRAM inputs at SS with about 190 ps of slack::

    +11.88 SS  206.00  194.12  sram  g_lane[0].u_lane.u_cost_a.u_macro/wd_in[216]
    +11.85 SS  206.41  194.55  sram  g_lane[0].u_lane.u_cost_b.u_macro/wd_in[216]
    +10.47 SS  218.62  208.15  sram  g_lane[1].u_lane.u_cost_b.u_macro/wd_in[143]
    +9.61  SS  149.47  139.86  register  g_lane[0].u_lane.u_branch_metric.m_rate_00[1]$_DFF_P_/D
    +9.38  SS  297.39  288.01  scan_enable  g_lane[1].u_lane.u_walk_reader.entries[1][127]$_DFFE_PP_/SE

Fix and margin
--------------

No flow change follows from the cut layers, so ``flow/lib.tcl``,
``flow/eco.tcl`` and ``flow/finish.tcl`` stay as they are. The gap is the
difference between two extractors that read one rules file, and the flow
cannot remove it without timing on sign-off's extraction.

The recommended ``HOLD_MARGIN`` is 7 ps, the largest hold gap at FF
(+6.85 ps) rounded up. Hold binds at FF, where the worst endpoint has
+11.9 ps against +28.9 ps at SS. The larger SS gaps (up to +11.9 ps) sit on
endpoints with more than 100 ps of slack, which no margin of this size
reaches. A margin of 7 ps still covers every FF endpoint of layout-9, and
the endpoints that repair actually decides (under 30 ps) need at most 5 ps.
The margin is applied at three stages, and this measurement covers only the
last:

.. list-table::
   :header-rows: 1

   * - stage
     - wires timed
     - covered here
   * - clock tree (``flow/cts.tcl``)
     - placement estimates
     - no
   * - route (``flow/route.tcl``)
     - global-route estimates
     - no
   * - routed repair (``flow/eco.tcl``)
     - the flow's extraction
     - yes

The settings note that extracted wires cost hold about 8 ps against the
global-route estimate, so the earlier stages carry a gap of their own, which
the routed repair then closes on extracted wires.

Reproducing
-----------

You time each extraction at each corner and join them::

    R=/var/cache/rdoq-release2
    S=$R/signoff/full/parasitics
    run() { GAP_CORNER=$1 GAP_DB=$R/flow/results/6_final.odb GAP_SPEF=$2 GAP_OUT=build/gap/$3.tsv \
            THREADS=2 make pnr-script SCRIPT=scripts/hold_gap.tcl; }
    run fast $R/flow/results/6_final.spef flow_fast
    run slow $R/flow/results/6_final.spef flow_slow
    run fast $S/FF.spef signoff_fast
    run slow $S/SS.spef signoff_slow
    python3 scripts/hold_gap.py --fast build/gap/flow_fast.tsv build/gap/signoff_fast.tsv \
        --slow build/gap/flow_slow.tsv build/gap/signoff_slow.tsv

For the re-extraction with the cut layers set, write
``build/gap/cuts.spef`` and time it the same way::

    GAP_DB=$R/flow/results/6_final.odb GAP_SPEF=build/gap/cuts.spef THREADS=4 \
        make pnr-script SCRIPT=scripts/hold_gap_extract.tcl

Each timing session takes about 15 seconds, and an extraction about 10.

Both scripts stop on bad input. A slack file cut off after 2,000,000 bytes
stops the join with ``hold_gap: FAIL build/gap/truncated.tsv line 19727 has
3 fields, not 5`` and exit code 1. A SPEF cut off mid-net stops the timing
session with ``FLOW FAIL: cannot read build/gap/truncated.spef: STA-1670``,
and a well-formed SPEF with only its first 999 nets stops it with ``FLOW
FAIL: 72469 loaded drivers and 0 partly annotated drivers lack parasitics``.

Not checked
-----------

The gap was measured with the layout tool's timer on both files. Sign-off
times with its own timer, in its own modes (``func`` and ``shift``, with
``scan_en`` held by case analysis), while this record uses the flow's
constraints with ``scan_en`` free. Only the worst slacks were compared with
sign-off's report, not each endpoint. Only layout-9 was measured, so the
gap on another layout, and the gaps of the clock tree and route stages
against extraction, were not measured. Why the two extractors read
different capacitance from one rules file (per layer, ground against
coupling) was not traced. No flow stage was rerun with a new margin.

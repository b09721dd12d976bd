Flow timing read from the database and from the DEF
===================================================

The flow's own timing of the release 1.1 layout read +30.4 ps of setup at
SS from its final database (the final stage) and +28.3 ps from its final
DEF (the idle ECO's final stage, which reads the spliced DEF). This record
traces the 2.1 ps.

Run
---

``runs/def_timing/run.sh`` with ``DEF_TIMING_OUT`` set, in the working
build of commit 697aa5b (``6_final.def`` SHA-256 ``c4d0f37d``, the release
1.1 layout). ``runs/def_timing/def_timing.tcl`` reads the layout once from
``6_final.odb`` and once from ``6_final.def`` (with the kit's LEFs), with
and without the platform's wire values (``flow::set_wire_values``, which the
flow's ``load_corners`` calls and the ECO's final stage does not), lists the
resistance and capacitance that each layer holds in the database, extracts
with the same rules as the final stage, and times at both corners.
``runs/def_timing/spef_totals.py`` compares the SPEF files net by net.

.. list-table::
   :header-rows: 1

   * - read from
     - wire values set
     - setup at SS
     - hold
   * - database
     - no
     - +30.42 ps
     - +9.92 ps
   * - database
     - yes
     - +30.42 ps
     - +9.92 ps
   * - DEF
     - no
     - +28.31 ps
     - +9.84 ps
   * - DEF
     - yes
     - +30.42 ps
     - +9.92 ps

The SPEF from the database equals the final stage's ``6_final.spef`` but for
its date line.

Cause
-----

The wire values go into the database's layers: read from the database,
M1 to M7 hold their resistance and capacitance and V1 to V8 their cut
resistance (17.2 ohm on V1 to V3), with or without a new call. Read from the
DEF and the kit's LEFs, every layer holds 0. Extraction reads those values:
from the DEF without them, every net's capacitance is the same (largest
difference 1e-7 pF), but 74,052 of 74,054 nets carry more resistance, 32.2%
more summed over all nets, in 975,809 resistors against 736,921. With the
wire values set after the DEF is read, the SPEF equals the database's
resistor for resistor, and so does the timing.

What it touches
---------------

- The idle ECO's final stage (``flow/metal_eco_finish.tcl``) reads the
  spliced DEF and does not set the wire values, so its flow report (setup,
  the loop, the new paths' slack in ``7_idle_eco.rpt``) reads the
  pessimistic resistance, by about 2 ps on the worst path. Its
  before-and-after table in runs/idle_eco.rst read the base from its DEF
  the same way, so the two columns compare like with like.
- Sign-off extracts with its own tool and rules, so none of its figures
  depend on this; the ECO's sign-off setup equals the base's (+36.2 ps).
- The fix is to set the wire values in the ECO's final stage after the DEF
  is read. It changes the ECO's database (its layers then hold the values)
  and so comes with the next change of the ECO, not in release 1.2, whose
  files are those of its release run.

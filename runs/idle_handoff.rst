Hand-off views of the idle ECO
==============================

The hand-off stages now take the final database, folders, keys and sign-off
configuration of a stage, so the views of the idle ECO are built from
``build/idle/results/7_idle.*`` into ``build/idle/handoff/`` with the base's
own scripts (doc/integration.rst, section Views of the idle ECO). The ECO's
sign-off run has not been made yet, so both timing models were timed with
the ECO's own extraction (``7_idle.spef``) and no sign-off report was given.

Cause and fix
-------------

The first comparison of the ECO's abstract with release 1.1's failed:

.. code-block:: text

   pass rdoq_pins.txt: equal to the reference in 333 lines, byte for byte
   FAIL rdoq.lef line 13 differs from the reference: 'PIN VDD' against 'PIN apb_paddr[0]'

Every one of the 332 pin blocks and the obstructions were equal, text for
text. Only the place of ``VDD`` and ``VSS`` differed. The layout tool writes
the pins in the database's order. The base database holds the supply pins
after the 330 signal pins, but the ECO's database is read from a DEF, whose
pin section starts with ``VDD`` and ``VSS``. ``flow/handoff.tcl`` now moves
the supply pins behind the signal pins once the abstract is written, which
leaves the base's abstract as it was.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ECO's ``rdoq.lef`` against release 1.1
     - differs from line 13 on
     - equal in 2,727 lines, byte for byte
   * - ECO's ``rdoq_pins.txt`` against release 1.1
     - equal in 333 lines
     - equal in 333 lines
   * - base views rebuilt against the release run's
     - 8 of 9 identical, GDS equal but for its dates
     - 8 of 9 identical, GDS equal but for its dates

Base views
----------

The base views were rebuilt with the release command, ``make handoff
HANDOFF_PARASITICS=build/signoff/full/parasitics
HANDOFF_SIGNOFF_REPORT=build/signoff/full/report.json``, on the release 1.1
database and the release run's sign-off extraction. Both models, the
abstract, netlist, parasitics, both constraint files and the pin order are
identical to the release run's files. The GDS equals the release run's once
the dates in its 190 library and structure headers are cleared. It is a
copy of ``6_final.gds``, which was merged again after the release run. The
manifest differs only in the folder paths and in the GDS's hash.

Because of those dates, ``make handoff-check`` against the release run's
report fails on the GDS alone:

.. code-block:: text

   pass rdoq_pins.txt: built from the 6_final.def that the sign-off run read (verdict PASS)
   FAIL rdoq.gds was built from gds sha256 d213d79c4462, and the sign-off run read 4910b42e652d

Without the report it passes all five read-backs, and ``make
handoff-selftest`` with the report catches all seven damaged views.

ECO views
---------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make idle``
     - every stage current
   * - ``make idle-handoff``
     - nine views and the manifest; a second call finds every stage current
   * - ``make idle-handoff-check``
     - 5 passed, 0 failed
   * - ``make idle-handoff-compare``
     - pass
   * - ``make idle-handoff-selftest``
     - fails: eight cases caught, and the sign-off report case not run

The ECO's netlist has the base's 71,238 instances, because the change takes
spare cells. The models differ from the base's in size (915,327 against
916,215 bytes at SS), but they were timed with another extraction, so the
two cannot be compared.

What was not checked
--------------------

- The ECO's models timed with sign-off's extraction, and the ECO's views
  held to a sign-off report. The manifest's check of a report was run by
  hand on a stand-in report that holds only the SHA-256 of ``7_idle.def``
  and ``7_idle.gds``: it passed, and failed on the copy with another GDS.
- A build of the ECO's views from a clean build folder.

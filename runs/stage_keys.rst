Stages keyed on content
=======================

The Makefile rebuilt on file dates. A build folder kept across checkouts then
either reran every stage, because a new checkout has new dates, or trusted
results whose inputs had changed.

Each flow stage runs through ``scripts/stage.py``. The script keys the stage
with a SHA-256 hash over the content of every file that the stage reads, the
values of the environment variables that it reads and its command line, and
compares that key with the key of the last good run in
``build/flow/keys/NAME.key``. The command runs only when the two differ, and
the stage prints one line that says why, or that it is current. The result of
the previous stage is one of the input files, so a stage downstream reruns
exactly when the database or netlist that it reads has changed. The old key
is deleted before the command starts and the new one is written only after
the command succeeds and has written every declared output, so a failed or
stopped run never looks current. A key that cannot be read, lacks a part or no
longer matches its own content is not trusted. A stage also reruns when one
of its outputs is missing or differs from the hash recorded in its key.

The path of the checkout is cut out of every value and file name, so that a
clone in another folder with the same build folder gets the same keys (the
hook folder, for example, is keyed as ``./tools/hooks``). Kit files and build
results are hashed once and then taken from ``build/flow/keys/hashes.json``
while their size, times and inode stay the same. A file is cached only once
it has been left alone for two seconds, so a write in the same clock tick as
the hash is never taken for the old content. With the cache warm, a check of
all 14 stages takes about 8 s, most of it Python start-up.

Stage inputs
------------

The inputs of each stage were read off its scripts: every file sourced, every
hook called by ``flow::hook`` and every ``flow::env`` or ``::env`` read,
including those of the ``flow/lib.tcl`` procedures that the stage calls. A hook
is keyed only in the stages that call it, and a missing hook file is keyed as
missing, so adding one reruns its stage.

=================  ==========================================================  ========================
Stage              Scripts and kit files beyond the views and constraints      Previous result
=================  ==========================================================  ========================
synthesis          ``tools/synth.tcl``, the RTL files of ``design.json``        none
floorplan          ``flow/floorplan.tcl``, ``pins.tcl``, ``pdn.tcl``,           ``synth/rdoq.v``
                   ``scan_swap.tcl``, ``setRC.tcl``, ``make_tracks.tcl``
placement          ``flow/place.tcl``, ``scan_stitch.tcl``, hook                ``2_floorplan.odb``
                   ``place_reports``
clock tree         ``flow/cts.tcl``, fast libraries, hook ``cts_options``      ``3_place.odb``
routing            ``flow/route.tcl``, fast libraries, extraction rules,       ``4_cts.odb``
                   hooks ``route_estimates`` and ``route_options``
routed repair      ``flow/eco.tcl``, fast libraries, extraction rules,         ``5_route.odb``
                   hook ``route_options``
final              ``flow/finish.tcl``, fast libraries, extraction rules       ``5_eco.odb`` (ECO=1)
GDS                ``flow/merge_gds.py``, KLayout technology, cell GDS         ``6_final.def``
hand-off, slow     ``flow/handoff.tcl``, slow libraries                        ``6_final.odb``, ``.spef``
hand-off, fast     ``flow/handoff.tcl``, fast libraries                        ``6_final.odb``, ``.spef``
pin order          ``flow/pin_order.py``                                       ``6_final.def``
GDS copy           none                                                        ``6_final.gds``
pictures           ``flow/picture.tcl``, LEF only                              ``6_final.def``,
                                                                               ``3_place.def``
cell models        ``scripts/cell_models.py``, slow libraries                  none
=================  ==========================================================  ========================

Every stage run in the layout tool, from the floorplan to both hand-off
corners, also reads ``flow/lib.tcl``. Those stages and synthesis read the
constraints (``constraints/rdoq.sdc`` and the port budget helper that it
sources from ``/opt/signoff``) and ``SIGNOFF_MODE``, which the constraints
read from the environment. The floorplan to the final stage also read the
platform's ``setRC.tcl``, which the hand-off stages do not. The floorplan and
final stages call no hook.

The scan shift check keys its Verilator build the same way: the key over the
testbench, the netlist written for the simulation, the chain lengths, the
cell and SRAM models and the command is kept in ``obj/build.key``, and the
build is reused while it matches.

Runs
----

Every run below was made in the worktree with ``THREADS=4 LAYOUT_THREADS=4``
on the command line, to hold the layout tool to four threads. The keys record
that override, so a later run at the default ``LAYOUT_THREADS`` of 8 reruns
the clock tree and what follows it.

=========================================================  =============================================  ==========
Change before ``make gds handoff pictures``                Stages run                                     Wall time
=========================================================  =============================================  ==========
none (first run on the copied build folder, no keys)       all 14                                         8 min 12 s
comment line in ``flow/route.tcl`` edited                  routing                                        1 min 19 s
comment line set back                                      routing                                        1 min 26 s
hold margin line in ``flow/route.tcl`` edited              routing and the 8 stages after it              5 min 41 s
hold margin line set back                                  routing and the 8 stages after it              4 min 55 s
``touch`` on all 143 tracked files                         none                                           8.1 s
``touch`` on every result in ``build/flow``                none                                           10.0 s
fresh clone, same build folder (``make gds handoff``)      none                                           6.1 s
=========================================================  =============================================  ==========

The edited comment reran the routing stage alone::

    stage cts: current
    stage route: runs, flow/route.tcl changed
    stage eco: current
    stage final: current
    stage gds: current
    stage handoff-slow: current
    stage handoff-fast: current
    stage handoff-pins: current
    stage handoff-gds: current
    stage picture-layout: current
    stage picture-placed: current

The router is repeatable at a fixed thread count, so the rerun wrote a
routed database identical to the last one (SHA-256 ``313f76e93031`` for
``5_route.odb``, and the same for its DEF, netlist and parasitics). Nothing
that the routed repair reads had changed, so it and every stage after it
stayed current. An edit that changes the routed result reruns everything
that reads it. With the second hold repair of the routing stage set to a
margin of 12 ps instead of ``HOLD_MARGIN`` (10 ps), the stage added 1,172 cells
instead of 660, and the run printed::

    stage synth: current
    stage floorplan: current
    stage place: current
    stage cts: current
    stage route: runs, flow/route.tcl changed
    stage eco: runs, build/flow/results/5_route.odb changed
    stage final: runs, build/flow/results/5_eco.odb changed
    stage gds: runs, build/flow/results/6_final.def changed
    stage handoff-slow: runs, build/flow/results/6_final.odb changed, build/flow/results/6_final.spef changed
    stage handoff-fast: runs, build/flow/results/6_final.odb changed, build/flow/results/6_final.spef changed
    stage handoff-pins: runs, build/flow/results/6_final.def changed
    stage handoff-gds: runs, build/flow/results/6_final.gds changed
    stage picture-layout: runs, build/flow/results/6_final.def changed
    stage picture-placed: current

Setting the line back printed the same nine ``runs`` lines. The routed
database came back to ``313f76e93031``, and the layout picture came back
byte for byte to the one in ``doc/images``.

After ``git ls-files -z | xargs -0 touch`` every stage printed
``current``, from ``stage synth: current`` to
``stage picture-placed: current``. For the clone, the worktree was cloned to
``/tmp/stages-clone``, the uncommitted files were copied in with
``rsync -a --exclude .git --exclude build``, and its ``build`` was linked to
the same ``/var/cache/rdoq-stages``. ``make gds handoff THREADS=4
LAYOUT_THREADS=4`` there printed ``current`` for all 12 stages it checks,
and ``make pictures`` printed ``current`` for both pictures.

``.ci/run`` was also run in a second fresh clone (``/tmp/stages-ci``) with no
build folder. It built synthesis, the floorplan and placement from nothing and
ended with ``6 passed, 0 failed``. Its synthesized netlist, its
``3_place.odb`` and its placement key were identical to those of the
worktree, although the two checkouts lie in different folders.

Check builds
------------

=========================================  ===============  ===============
Build                                      First run        Second run
=========================================  ===============  ===============
``make cell-models``                       21 s             0.5 s
``make check-scan`` (final netlist)        267 s            21 s
=========================================  ===============  ===============

The second ``make check-scan`` printed
``scan_shift: the simulation in build/checks/scan/obj is current`` and spent
its 21 s reading the netlist and tracing the chains. The scan enable case of
``tests/cases/checks`` was then run in the same work folder. Its netlist
differs, so the build was made again (``scan_shift: building the simulation``)
and the check failed as it must (``scan_shift: FAIL 1 chains failed the
shift``). The next ``make check-scan`` built once more for the final netlist
and passed all 8 chains.

Self-test
---------

``make stages-selftest`` (``python3 scripts/stage.py --selftest``) runs two
chained stages in a scratch checkout whose build folder is a link. Its 18
cases cover a first run, unchanged inputs, new dates, an edited script, an
edit that leaves the result alone, an edit that changes it, a changed
variable, a removed hook, a clone in another folder, a deleted output, a
failed run, a cut key, an edited key, a key without its outputs and a run
killed midway. It passes all 18 and is now a step of ``make ci``. It was seen
to fail on two broken copies of the script: with the variables left out of
the key it failed 6 cases (``selftest: a changed variable reruns: FAIL``), and
with the old key kept while the command runs it failed 3
(``selftest: a stopped run leaves no key: FAIL``).

Not keyed
---------

The versions of the tools are not part of any key, so after a tool update
you must run ``make clean-flow`` (and delete ``build/checks`` for the check
builds). The equivalence check, the early sign-off and the floorplan checks
are checks, not builds, and run on every call. The four-state reset check
compiles the design in each of its three runs, but the whole check takes
about 1 s, so its build is not kept.

Project checks
==============

The sign-off command judges most of the block: the bench on RTL and
netlists, equivalence, crossings, timing in both modes, the layout, the
power grid and the decks. A few targets of the specification are not among
its checks, and short scripts in ``scripts/`` cover them. ``make signoff``
runs them on the final layout after the command, and each is also a make
target of its own.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - limit
     - input
   * - scan shift through every chain
     - ``check-scan``
     - every chain passes a pattern after exactly its length, with its polarity
     - netlist
   * - known control outputs after reset
     - ``check-reset``
     - ``coef_ready``, ``res_valid``, ``apb_pready`` and ``apb_pslverr`` never unknown after reset
     - RTL
   * - SLVT share
     - ``check-slvt``
     - at most 25% of the standard cells
     - netlist
   * - trellis loop
     - ``check-loop``
     - positive setup slack on every loop path at SS, and no exception on any; positive slack from the ACS term registers into the path metrics
     - DEF and SPEF
   * - outline and pins
     - ``check-outline``
     - 2:1 die within a row height, utilization, pin sides and pin order
     - database and DEF
   * - spare cells
     - ``check-spares``
     - every group holds the mix, inputs tied, outputs open but for the scan output, none moved, resized or removed, a group in every unit's register region
     - DEF, and the spare stage's DEF

Running the checks
------------------

``make checks`` runs all six, goes on when one fails, prints the run time
of each and a summary, and fails if any check failed. ``make signoff``
builds the layout and its GDS with the flow's ``gds`` target, runs
``signoff run signoff/rdoq.toml --release`` with its results in
``build/signoff/full/``, and then runs ``make checks``. It then builds the
hand-off views and the pictures from the same final database, reads the
views back (``make handoff-check``) and runs their damaged-view self-test
(``make handoff-selftest``), as the integration notes describe. It prints
which steps failed and fails if any did. Give further options of the
command in ``SIGNOFF_FLAGS`` (for example ``SIGNOFF_FLAGS="--release
--record -j 8"``).

Every flow stage is keyed on the content of what it reads, so a stage whose
inputs are unchanged keeps its result and ``make signoff`` rebuilds only
what changed. Run ``make clean-flow`` first to build every result again,
for example after a tool update, since the tool versions are not part of
the keys.

By default each check reads the final layout in ``build/flow/results/``
(``6_final.v``, ``6_final.def``, ``6_final.odb``) and the slow corner's
parasitics that sign-off extracted (``build/signoff/full/parasitics/SS.spef``).
To check the placed design while the layout goes on, copy its results and
point the checks at them, with an empty SPEF so that the loop is timed
from estimated parasitics:

.. code-block:: sh

   make checks CHECK_RESULTS=build/checks/placed CHECK_STAGE=3_place CHECK_SPEF=

``CHECK_NETLIST``, ``CHECK_DEF``, ``CHECK_ODB`` and ``CHECK_SPEF`` name
single files. Logs go to ``build/checks/logs/`` and every check prints a
line starting with ``FAIL`` for each fault. A missing input, a tool that
stops or a result that cannot be read fails the check.

``make checks-selftest`` runs each check on a bad input made from the same
layout and passes only if every one is caught with the fault that it
carries. The bad inputs are in ``tests/cases/checks/``.

At release 1.2's commit (00253d1), ``make idle-checks`` runs the same six checks on the idle ECO's layout
(``build/idle/results/7_idle``) with the parasitics of its own sign-off run
(``build/signoff/idle``). The reset check then applies the ECO's RTL patch
to its copy of the RTL (``RESET_PATCH``), and the spare check takes the
ECO's list of used spares (``SPARES_USED``). ``make signoff`` runs it after
the ECO's sign-off run, with logs in ``build/checks-idle/``.

Scan shift
----------

``scripts/scan_shift.py`` traces the chains in the netlist from each
``scan_out[k]`` back through buffers, inverters and the ``SI`` pins of the
scan flops to ``scan_in[k]``. Each chain must end on its own scan input,
chains 0 to 6 must be clocked by ``clk`` and chain 7 by ``pclk``, and every
scan flop must lie on exactly one chain. The lengths found are handed to
``scripts/scan_shift_tb.sv``, which runs the netlist in Verilator with
``scan_en`` at 1 and both clocks at 10 ns. A random pattern is shifted into
every chain at once for the longest chain's length plus 64 cycles, and each
output must repeat its input exactly the chain's length later. Each
``SDFH`` flop drives ``QN``, so a chain of odd length inverts. On a
mismatch the testbench reports the delay and polarity at which the output
does follow the input, if any.

The cell models are written at run time into ``build/checks/cells/``
from the slow corner's Liberty, by Yosys's ``read_liberty``. That leaves
out the integrated clock gates, whose model ``scripts/cell_models.py``
writes from the Liberty's clock gate pin attributes. The SRAMs use the
project's models in ``tb/models/``. Tap, fill and decap cells get empty
modules.

The check shows that every chain shifts. It does not test capture, the
clock gates' enables in functional mode, or timing, which sign-off's
``shift`` mode covers.

Known outputs after reset
-------------------------

``scripts/reset_known.sh`` runs ``scripts/reset_known_tb.sv`` on the RTL in
the four-state simulator, with the clock gate models of the scan check and
the SRAM models. Every register starts unknown and both lanes stay idle:
no beat is offered and no APB access is made, so the lanes' clock gates
open only through the core reset (design review R3). Each reset is held
low for exactly its minimum length, 4 rising edges of ``pclk`` and 8 of
``clk``. Three runs differ in the ``pclk`` phase and in when ``presetn``
starts against ``rst_n``: together, 25 ns later and 25 ns earlier. From the
release of both resets, the four control outputs are sampled at 400 edges
of ``clk`` and the matching edges of ``pclk``, and any unknown bit fails.

The data outputs (``res_data``, ``apb_prdata``) are not checked, because
they are undefined until a transfer. The netlist is not run here, because
sign-off runs the bench on it from random starts.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of the netlist whose
master ends in ``_SL`` against all standard cells that have signal pins.
Tap, fill and decap cells do no logic and are left out, and so are the
SRAMs. The share must not exceed 25%.

Trellis loop
------------

``scripts/loop_timing.tcl`` runs in OpenROAD on the DEF with the slow
corner's LVT and SLVT Liberty, the SRAMs' Liberty, and
``constraints/rdoq.sdc`` in the ``func`` mode, which holds ``scan_en`` at
0 and applies the 5% OCV derates. On the final layout it reads the SPEF
and propagates the clocks. The loop registers are all flops whose instance
name contains ``path_metric`` or ``survivor``. Every pair of loop
registers that a path joins at a ``D`` pin is timed for setup, one start
register at a time, and the worst path of each pair must have positive
slack.

To find exceptions, the script reads the constraints with every
``set_false_path``, ``set_multicycle_path``, ``set_max_delay``,
``set_min_delay``, ``set_disable_timing`` and ``set_clock_groups`` held
back. It times every pair, then applies the held commands and times them
again. A pair whose slack or required time changes, that disappears or
that becomes untimed is under an exception and fails the check, and so
does a pair that is untimed without them. The report in
``build/checks/loop.rpt`` gives the three worst paths and every pair with
its slack.

Case analysis is kept in both passes, since it sets the mode. Hold is left
to sign-off, which checks it on every path at both corners.

Beside the loop, the check times every path from the ACS term registers
(``u_branch_metric.out_terms_*``, formed a stage ahead of the ACS) into
the path-metric registers. These paths end in the same ACS, so they fail
the check too when one has no positive slack or is untimed.

Outline and pins
----------------

``check-outline`` runs the flow's ``scripts/check_floorplan.tcl`` in the
layout tool on the layout's database, which checks the die's aspect and
its area against the chip's slot (``DIE_AREA_MAX``, 43,944 um2), the
utilization (57% to 75% of the core, cells, taps and macros, around the
starting 67%), keep-outs,
macro orientation, pin sides and order against the flow's pin list, the
routing layers and the scan chains. ``scripts/check_outline.py`` adds what
that script does not hold:

- the die, not the core, is a 2:1 rectangle with its long edge
  horizontal, to within one row height (0.27 um)
- the pin order is read from the Pin order section of the interface
  document itself, so that the layout and the document cannot drift
  apart. The south pins must follow it one by one, west to east. The north
  groups (``pclk``, ``presetn``, ``apb_*``, ``clk``, ``rst_n``,
  ``scan_en``, ``scan_in``, ``scan_out``) must follow it group by group,
  and every signal pin must be named.

Spare cells
-----------

The spare stage places groups of spare cells over the standard cell area
for metal-only changes after tape-out, at sites that a rule takes from the
placed layout (specification, section Spare cells). ``check-spares`` runs
``scripts/check_spares.py`` on the final DEF and holds it to the spare
stage's own result (``3_spares.def`` in the same results folder), so that
a spare that a later stage removed, resized or moved is found. It also
reads the placed DEF that the spare stage started from (``3_place.def``,
or ``SPARE_PLACED``) and computes the rule's sites again from it with the
stage's own code (``scripts/spare_sites.py``). The mix, the tie cell, the
rule's settings and the macro halo come from ``flow/config.mk``
(``SPARE_CELLS``, ``SPARE_TIE``, ``SPARE_PITCH``, ``SPARE_UNIT_GROUPS``,
``SPARE_MARGIN``, ``SPARE_REACH_X``, ``SPARE_REACH_Y``, ``MACRO_HALO``),
and the pin directions from the kit's LEF. The final DEF is read in about
10 s.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - groups
     - one group ``spare_NN`` at each site that the rule gives on the placed DEF and no other, within the reach of its site and clear of every macro's halo
   * - mix
     - in each group, exactly the count of each kind with its master, plus the tie cell ``spare_NN_tie``
   * - reference
     - every spare of the spare stage present, with the same master, location and orientation, and no spare added
   * - status
     - ``FIXED`` in the DEF, which is how the database writes a firm cell
   * - inputs
     - every signal input on ``spare_NN_low``, which the group's tie cell alone drives and only the group's own cells load
   * - outputs
     - unconnected, or on a net without a load
   * - flops
     - ``D`` on ``spare_NN_low``, ``CLK`` back through buffers, inverters and clock gates to ``clk`` or ``pclk``, ``SE`` back through buffers to ``scan_en``
   * - chains
     - ``SI`` driven by a scan flop's ``QN`` or the ``scan_in`` path, and ``QN`` loading only scan inputs or the path of buffers to a ``scan_out`` port
   * - units
     - at least ``SPARE_UNIT_GROUPS`` groups (two), counted by the centre of their bounding boxes, inside the bounding box of each unit's registers

The registers are the scan flops (``SDFH*``) other than the spares, and
each is given to its unit by its instance name. The seven units of each lane
and the six shared units are listed in the script. The reset synchronizers
belong to no unit and are only counted. For every unit the report gives the
number of registers, the groups inside their bounding box, and the largest
Manhattan distance from a register to the nearest spare of each kind,
measured between cell centres. The last row gives the worst of each column.
The report is written to ``build/checks/spares.rpt``.

You can check the spare stage on its own, for example in a placement run,
with ``make check-spares-placed``. It reads ``3_spares.def`` without a
reference, and the flops' ``SI`` and ``QN`` may then be open, because the
chains are stitched along the clock tree afterwards. Give another folder
with ``CHECK_RESULTS`` or another file with ``SPARE_REFERENCE``.

``make spares-selftest`` damages the final layout in memory, one fault at a
time, in the middle group: a spare removed, a spare given another master, a
spare moved by 1.08 um, a whole group moved 10.8 um off its site, every cell of one kind removed, an input moved to a
functional net, an output given a functional load, and a flop's ``CLK``
disconnected. Each run must fail with the line that names its fault, and
the target prints the fault that was applied and the line that caught it.
Faults that the layout already has do not count for the self-test. A
last case gives the check a list of used spares that names a spare still
on its tie net and a name that is no spare, and both must fail.

``make spares-rule-selftest`` shows that the rule, not the one placement,
meets the check. It runs the rule on the placed DEF as placed, with every
standard cell moved 0.54 and 1.08 um east, west, north and south, mirrored
east to west about the core's centre, and scattered by up to 2.16 um in x
and y (two seeds), with the macros left where they are. Each set of sites
is laid out as the spare stage lays out a group and judged with the check's
own rules for the units' regions and the macros, and every case must pass.
Release 1.1's grid (21.6 x 24.3 um from 22.14 x 12.96 um) is judged on the
same placements and must fail on at least one of them, or the test fails
because its cases could not tell a bad rule. The target also counts the
origins of that grid, on a 2.16 um step, that fail on the placement as
placed. It takes about 25 s and writes ``build/checks/spare_rule.rpt``.

An ECO that takes spares into use gives the check its list of them (one
name and reason a line) in ``SPARES_USED``. Each listed spare must then be
off its tie net on every input and drive a load, the other spares are held
to the rules above, and the distance table measures the unused spares
only. Without the list, the check fails on exactly the spares that the ECO
took.

Clock slew
----------

``constraints/rdoq.sdc`` limits the clock-path transition of ``clk`` and
``pclk`` to 60 ps (``set_max_transition -clock_path``). The flow's stage
report ``flow::report_clock_slew`` (flow/lib.tcl) gives the worst clock
pin of each clock at each corner that the flow times, and fails every
stage from global route on where a pin is over the limit; at the tree
stage, on estimated wires, it only warns. It failed the stage on two trial
layouts of the 1.1 base, at 83.1 ps and 60.3 ps at SS (runs/layout11.rst).
Sign-off's clock check holds the clock pins' slew at the typical corner to
60 ps on its own.

Equivalence of the final netlists
---------------------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL, but
leaves some compare points in the squares of the branch metric to random
cycles (478 on the base, 479 on the idle ECO). ``make equiv-final`` runs
the project's equivalence job, which ``make ci`` runs on the placed
netlist, on ``6_final.v`` against ``rtl/``, and, at release 1.2's commit
(00253d1), ``make idle-equiv`` on the
ECO's ``7_idle.v`` against the patched RTL. The job holds ``scan_en`` at 0
and leaves the registers' start state free; it fails unless the checker
proves the two equivalent. Both proved on the release 1.2 layouts, and the
ECO's job failed on a copy of the netlist with one used spare NAND2 made an
AND2 (runs/idle_eco.rst). ``make signoff`` does not run these targets.

Release 1.3 reference RTL
-------------------------

The port comparison and the ACS proof compare the current RTL with release
1.3's, commit dedae05. That RTL is committed in
``tests/reference/release13_rtl/``, the 25 files that ``design.json`` names
at that commit, byte for byte, under their own paths (``rtl/``). Its
``MANIFEST`` gives the full commit, the top, the files in the order of that
commit's ``design.json``, and each file's SHA-256, size and git blob. The
folder is written by ``make reference-rtl REFERENCE_COMMIT=dedae05
REFERENCE_RELEASE=1.3`` (``scripts/reference_rtl.py``), which needs a clone
that holds the commit. None of the checks reads git, and the files must
not be edited by hand.

``make reference-rtl-check`` holds every file of the folder to the SHA-256
and size in ``MANIFEST``. It fails on a changed or missing file and on a
file that ``MANIFEST`` does not name, and it is a prerequisite of
``port-compare``, ``port-compare-selftest``, ``acs-proof``,
``acs-proof-selftest`` and ``acs-timing``, so none of them runs on a
damaged reference. It checks the folders that ``COMPARE_REFERENCE`` and
``ACS_REFERENCE`` name.

The targets were run in a shallow clone of 312268e (``git clone --depth 1``
from a ``file://`` address, one commit, dedae05 absent), with 4 threads:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - ``acs-proof``
     - pass, the candidate equals the reference
     - 17 s
   * - ``acs-proof-selftest``
     - ``no_reach`` and ``end_max_bit2`` refused, each as different
     - 64 s
   * - ``port-compare``
     - pass: 12 runs, 0 differences, compared 88,959 ``coef``, 86,372 ``res`` and 39,455 ``apb`` transfers and 188 ``STATUS`` values
     - 34 s, with the cell models built
   * - ``port-compare-selftest``
     - pass: 12 bench runs pass on the changed copy and 12 differ, the copy with added stages is equal
     - 23 s
   * - ``acs-timing``
     - release 1.3's trellis -24.0 ps, the current one -17.4 ps
     - 2 s

In the same clone, with one byte of the reference's
``rdoq_trellis_acs.sv`` changed (``|`` made ``&`` in the compare of state 0
against state 1), ``make acs-proof`` and ``make port-compare`` both stopped
before their own work::

    reference-rtl: FAIL tests/reference/release13_rtl/rtl/rdoq_trellis_acs.sv has SHA-256 f7afe48a4e3a and 2366 bytes, MANIFEST has f2569dbbf8e4 and 2366 bytes
    reference-rtl: FAIL tests/reference/release13_rtl does not match its MANIFEST (1 fault). Write it again with make reference-rtl REFERENCE_COMMIT=dedae05 REFERENCE_RELEASE=1.3 in a clone that holds the commit

A deleted file and an added one each failed the check in the same way on
a copy of the folder, with the script of 312268e.

Transfer comparison with release 1.3
------------------------------------

``make port-compare`` shows that a change of the RTL keeps release 1.3's
function at the ports, whatever it does to the latency. It runs every bench
run of ``design.json`` (the 12 entries of the bench's plusargs) once on
release 1.3's RTL and once on the RTL of the working tree, and compares
what crossed the ports, transfer by transfer. Added pipeline stages change
the cycle of every transfer, so a comparison cycle by cycle would fail on
latency alone.

The reference is release 1.3's RTL as committed in
``tests/reference/release13_rtl/`` (section Release 1.3 reference RTL),
simulated in place in the order of its ``MANIFEST``. The target reads no
git history, so it runs in a shallow clone or an export. Set
``COMPARE_REFERENCE`` to another folder written by ``make reference-rtl``
to compare with another release. The new side is the files and include
folders that the working tree's ``design.json`` names. Both sides run the locked bench
``tb/rdoq_tb.sv`` with the SRAM models in ``tb/models/`` and the cell
models of the scan check (``make cell-models``) in the four-state
simulator.

Both sides run with ``clk`` at ``COMPARE_PERIOD_NS``, 1.000 ns, the period
that sign-off gives the bench, passed as ``+period_ns``. A different period
on each side would move every alignment of ``clk`` against ``pclk``, and
with it the timing of the APB crossing, so the target fails when the
variable is empty and the script fails when it is no positive number.

``scripts/port_recorder.sv`` is bound into ``rdoq``, so the bench is left
as it is. It writes one line for each transfer, with the values as they
were before the edge:

- every beat taken on the coefficient bus and on the result bus, with its
  ``clk`` edge and data
- every APB transfer (``apb_psel``, ``apb_penable`` and ``apb_pready``
  high), with its ``pclk`` edge, address, direction, write or read data and
  ``apb_pslverr``
- every change of ``rst_n``, ``res_valid`` and ``res_ready`` at a ``clk``
  edge, which the latency needs

A bus is written in hex, or in binary while any of its bits is unknown. A
handshake with one side high and the other unknown is written as such
outside reset, and fails the run. A last line marks a complete recording.

``scripts/port_compare.py`` compares each run's two recordings as four
streams:

.. list-table::
   :header-rows: 1

   * - stream
     - compared
   * - ``coef``
     - the data of every beat taken, in order, exactly
   * - ``res``
     - the data of every beat taken, in order, exactly
   * - ``apb``
     - every transfer but a read of ``STATUS``, in order, exactly: address, direction, write data, read data and ``apb_pslverr``
   * - ``status``
     - the reads of ``STATUS`` (offset 0x004, address bits 1:0 ignored) as the ordered list of their distinct values, read data with ``apb_pslverr``, where a run of equal values counts once

The bench polls ``STATUS`` until the update window opens, and a later
opening costs it another read of the same value, so only the changes of
``STATUS`` are compared. Every field of the register is in the value.

A core reset loses the blocks in flight, and how many of their beats cross
a bus before the reset takes effect depends on the latency. Both bus
streams are therefore compared in pieces that end at each core reset. A
piece must be equal on both sides, except that a piece ended by a core
reset may be shorter on one side, if the other side's piece starts with
it. Both sides must see the same number of core resets. The run's line
counts the beats left out at such cuts.

A run fails when:

- a stream differs. The first difference of each stream is printed with
  the run, the stream, the index of the transfer (counted from 0 in the
  reference's stream), both values and the edge of each.
- either side did not end with ``BENCH PASS``, was stopped after
  ``COMPARE_TIMEOUT`` (600 s), or left a recording without its last line
- a recording cannot be read or holds a handshake with an unknown side
- no beat crossed either bus
- the blocks of a run cannot be followed for the latency (below)

The last line counts the transfers compared in each stream, the runs that
differ and the failed runs, and the target fails unless both counts are
0. The runs go 4 at a time (``COMPARE_JOBS``). The output is kept in
``build/compare/port_compare.log``, and the logs and recordings of each
run in ``build/compare/transfer/runs/``, about 32 MB.

``make port-compare-selftest`` runs the comparison on two changed copies of
the new RTL:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - must
   * - ``complete_outside_window.patch``
     - ``STATUS.COMPLETE`` reads 0 once the update window has closed, although ``POSITION`` still reads 1,584. The bench masks ``COMPLETE`` outside the window, so every bench run passes on this copy.
     - fail with a difference, and for no other reason
   * - ``added_stages.patch``
     - one register stage between the branch-metric pipeline and the trellis of each lane, and the update window opened three cycles later. The function stays, the latency and the timing of ``STATUS`` change.
     - pass

The patches are in ``tests/cases/compare/``. The earlier patch of the
cycle-level comparison let the result register of the output skid buffer
load while ``res_valid`` was low. That changes no transfer, and the
transfer comparison passed on it with 0 differences, so it was removed.

Latency check
-------------

From each recording, ``scripts/port_compare.py`` also measures every
block's latency as the interface document defines it (section Latency):
the ``clk`` edges from the edge that takes the block's last beat to the
first edge at which ``res_valid`` is high with its first result beat, and
likewise from its first beat. It frames the blocks as the distributor does.
A beat with the start bit begins a block of N/2 beats, a start in
mid-block completes the current block, and a beat without start where a
first beat is expected is dropped. Each block then takes its N/2 result
beats in order, and blocks in flight at a core reset are lost. A block is
unloaded when it is complete, every earlier block's results were taken by
the edge of its first beat, and ``res_ready`` was high at every edge from
its last beat to its first result beat. Both sides' latencies go to
``latency_reference.json`` and ``latency_new.json`` in
``build/compare/transfer/``, and the target prints them by size.

``make latency-check`` runs ``make port-compare`` and then
``scripts/latency_check.py``, which reads the table "Latency of the first
result beat" of the interface document and holds the new RTL's blocks to
it. It fails when an unloaded block lies outside its size's range, when
any block lies below its size's lower bound, when a size has no unloaded
block in the 12 runs, and when the table cannot be read (its title, its
header, one row for each of the four sizes, whole numbers, and each lower
bound no greater than the range). The figures stand only in the interface
document. They are release 1.3's, as tight as measured, so a change of the
latency fails the check until the table is measured again and rewritten.

``make latency-check-selftest`` writes changed copies into
``build/compare/latency_selftest/``: the document with each bound of each
size one cycle tighter (12 copies), with the table's title changed, and
without the 32x32 row, and the measurements with no unloaded 8x8 block.
Each must fail for its own reason, and the document itself must pass. It
reads the measurements of the last ``make port-compare`` and runs it
first when there are none.

Results
~~~~~~~

Both comparisons and both checks ran on the RTL of release 1.3, the
reference itself, with the cell models already built.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - ``port-compare``
     - pass: 12 runs, each ``BENCH PASS`` on both sides, 0 differences; compared 88,959 ``coef``, 86,372 ``res`` and 39,455 ``apb`` transfers and 188 distinct ``STATUS`` values
     - 17 s
   * - ``port-compare-selftest``
     - pass: every bench run passes on ``complete_outside_window.patch``, and every run differs in ``status`` at transfer 2 (0x14 against 0x10 in ``sizes``); ``added_stages.patch`` equal, with 1 result beat of ``both_resets`` cut by a core reset
     - 31 s
   * - ``latency-check``
     - pass, with the latencies below
     - 18 s
   * - ``latency-check-selftest``
     - pass: 15 of 15 changed copies caught, the document passes
     - 1 s

.. list-table:: Latencies of release 1.3 in cycles of ``clk``
   :header-rows: 1

   * - size
     - unloaded blocks
     - unloaded, from the last beat
     - all blocks
     - all, from the last beat
     - unloaded, from the first beat
     - all, from the first beat
   * - 4x4
     - 9
     - 45
     - 1,341
     - 45 to 49,499
     - 52 to 108
     - 52 to 49,502
   * - 8x8
     - 1
     - 93
     - 236
     - 93 to 5,273
     - 178
     - 124 to 5,304
   * - 16x16
     - 2
     - 285
     - 128
     - 285 to 3,539
     - 412 to 468
     - 412 to 3,809
   * - 32x32
     - 2
     - 1,053
     - 101
     - 1,053 to 3,150
     - 1,564 to 1,618
     - 1,564 to 3,548

The figures from the first beat leave out the blocks that start a frame,
whose first beat waits for the table update. Unloaded blocks are few,
because in most runs the blocks overlap or ``res_ready`` is drawn at
random. They are the first one or two blocks of six runs, and blocks 2 to
5 of the ``sizes`` run, whose first segment waits for each block's results
before it sends the next. The longest latency, 49,499 cycles, is a 4x4
block of the ``update_beats`` run that a frame start cut short, whose
results wait through a late table update with ``res_ready`` low.

Results
-------

The checks ran in ``make signoff`` on layout-9 (record run, runs record
Sign-off and release 1.0 of layout-9) and on layout-11 (record run of
release 1.1, runs/layout11.rst), on the final netlist and DEF, with the
slow corner's parasitics that sign-off extracted. Times are layout-11's
and include the cell models and the simulation build where a check makes
them.

.. list-table::
   :header-rows: 1

   * - check
     - layout-9
     - layout-11
     - run time
   * - scan shift
     - pass: 7 chains of 2,192 flops on ``clk`` and one of 86 on ``pclk``, 15,430 in all
     - pass: 7 chains of 2,219 flops on ``clk`` and one of 89 on ``pclk``, 15,622 in all, the 192 spare flops included
     - 6.5 min
   * - known outputs after reset
     - pass (RTL) in all three runs
     - pass (RTL) in all three runs
     - 2 s
   * - SLVT share
     - pass: 3,822 of 69,994 cells, 5.46%
     - pass: 3,092 of 71,103 cells, 4.35%
     - 20 s
   * - trellis loop
     - pass: 878 registers, 10,945 pairs, worst slack 57.9 ps (lane 1, ``path_metric_1[0]`` to ``path_metric_0[16]``), none under an exception
     - pass: 878 registers, 10,945 pairs, worst slack 41.9 ps (lane 1, ``path_metric_0[0]`` to ``path_metric_0[17]``), none under an exception
     - 6.4 min
   * - outline and pins
     - pass: die 331.34 x 165.78 um, 54.5% of the core, 228 south and 102 north pins in order, 8 chains
     - pass: the same die, 228 south pins and 8 north pin groups in order
     - 11 s
   * - spare cells
     - (no spares)
     - pass: 64 groups, 1,216 cells, every register within 29.6 um of a spare of each kind
     - 14 s

On layout-16 (record run of 6a681de, runs/layout16.rst) every check
passed: the scan shift through 8 chains of 15,761 flops (2,239 or 2,238 on
``clk``, 89 on ``pclk``), known outputs after reset in all three runs, SLVT
5,821 of 58,107 cells (10.02%), the trellis loop at 38.5 ps (10,945 pairs,
none under an exception) with the 600 ACS term registers at 43.3 ps into
the 104 path-metric data pins, the outline and pins, and the spare cells
(45 groups, 855 cells).

On layout-14 (record run of release 1.4, runs/layout14.rst) every check
passed: the scan shift through 8 chains of 15,818 flops, known outputs
after reset in all three runs, SLVT 5,196 of 58,011 cells (8.96%), the
trellis loop at 41.4 ps (10,938 pairs, none under an exception) with the
600 ACS term registers at 57.1 ps into the 104 path-metric data pins, the
outline and pins, and the spare cells (64 groups, 1,216 cells).

On layout-13 (record run of release 1.3, runs/layout13.rst) every check
passed: the scan shift through 8 chains of 15,631 flops (2,221 or 2,216 on
``clk``, 89 on ``pclk``), known outputs after reset in all three runs, SLVT
3,540 of 56,562 cells (6.26%), the trellis loop at 50.3 ps (lane 1,
``path_metric_1[0]`` to ``path_metric_1[1]``, 10,945 pairs, none under an
exception), the outline and pins, and the spare cells (67 groups, 1,273
cells, every register within 30.1 um of a spare of each kind).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - fault reported
   * - ``scan_cut.py``: one flop's ``SI`` tied to 0
     - scan shift
     - the chain breaks at that flop, and the flops before it lie on no chain
   * - ``scan_enable_low.py``: one flop's ``SE`` tied to 0
     - scan shift
     - the chain's output follows no delay of its input
   * - ``reset_dropped.patch``: the APB slave's reset of ``apb_pslverr`` removed
     - known outputs
     - ``apb_pslverr`` unknown after reset in every run
   * - ``slvt_over.py``: every second LVT cell made SLVT
     - SLVT share
     - 52.6%, over the limit
   * - ``loop_period_500ps.tcl``: ``clk`` at 500 ps
     - trellis loop
     - pairs without positive slack
   * - ``loop_terms_late.tcl``: the ACS term registers' clock-to-output set to 800 ps
     - trellis loop
     - paths from the ACS term registers without positive slack (104 on layout-14)
   * - ``loop_multicycle.tcl``: two-cycle setup into one path metric register
     - trellis loop
     - pairs under an exception
   * - ``pins_swapped.py``: ``coef_data[0]`` and ``coef_data[1]`` swapped
     - outline and pins
     - ``coef_data[1]`` out of order

Power by unit
-------------

``make power-units`` splits the power of a sign-off run into the units of
the block. It reads the run's ``power/instances.tsv`` and ``report.json``,
the final netlist that the run signed off, the Liberty files of the slow
corner and the SRAM adders of ``signoff/rdoq.limits.toml``. By default it
reads ``build/signoff/full`` and ``build/flow/results/6_final.v``. Give
``POWER_RUN`` and ``POWER_NETLIST`` for another run, and ``POWER_DIR`` for
its results:

.. code-block:: sh

   make power-units POWER_RUN=<sign-off folder> POWER_NETLIST=<its final netlist> POWER_DIR=build/power/<name>

The table goes to ``build/power/power_units.tsv`` and, as a list-table
ready to paste, to ``power_units.rst``, with a row for each lane unit, each
top-level unit, the SRAM macros, the clock tree, hold buffers, spares, port
buffers and fill. A total row and the block's power without the SRAMs close
it. The by-kind figures of ``report.json`` and the count and power of each
rule are printed beside it and written to the same RST file
(``power_rules.tsv`` holds the rules). The run takes about 6 s on the full
layout.

Each instance goes to one row, by the first rule that takes it:

.. list-table::
   :header-rows: 1

   * - rule
     - row
     - takes
   * - fill
     - fill, tap and decap
     - ``FILLER*``, ``TAPCELL*`` and ``DECAP*`` cells
   * - macro
     - SRAMs
     - Liberty cells with a memory group
   * - clock
     - clock tree
     - buffers, inverters and clock gates traced back from every register and SRAM clock pin to the clock ports, and unloaded buffers on those nets
   * - spare, hold
     - spares, hold buffers
     - names ``spare_*`` and ``hold*``
   * - port
     - port buffers
     - buffers and inverters on a block input or in series behind one, and series chains into a block output
   * - name
     - the unit of the hierarchy
     - hierarchical names, which every register keeps
   * - fanout
     - the unit with most registers
     - other logic cells, by the first registers that their outputs reach through logic, a tie going to the earlier row
   * - fanin
     - the unit with most registers
     - logic cells whose outputs reach no register (only ports, SRAM inputs or clock gate enables), by the last registers behind their inputs
   * - ports
     - ports
     - connected logic cells with no register on either side

The APB side holds the APB slave, the core registers and the four reset
synchronizers. The survivor memory is shared by the lanes and has its own
row. The instance table of sign-off leaves out the fixed SRAM adders
(``macro_mw`` of the limits, 12.6 mW for the seven macros), so the total
row is ``power_mw`` less the adders, and the block's own power equals
``power_mw`` less ``macro_power_mw``.

The script fails when an instance with power is left in no row, when a
non-fill instance is in only one of the netlist and the instance table,
when an instance has another cell in each, when a line of either cannot be
read, and when the sums disagree with ``report.json`` by more than
0.001 mW. ``make power-units-selftest`` runs it on a small hand-written
design in ``tests/cases/power/``, which must give ``expected.tsv``, and on
fifteen damaged copies of it made by ``tests/cases/power/damage.py``, each of
which must fail with its own message.

Results
-------

The checks ran in ``make signoff`` on layout-9 (record run, runs record
Sign-off and release 1.0 of layout-9) and on layout-11 (record run of
release 1.1, runs/layout11.rst), on the final netlist and DEF, with the
slow corner's parasitics that sign-off extracted. Times are layout-11's
and include the cell models and the simulation build where a check makes
them.

.. list-table::
   :header-rows: 1

   * - check
     - layout-9
     - layout-11
     - run time
   * - scan shift
     - pass: 7 chains of 2,192 flops on ``clk`` and one of 86 on ``pclk``, 15,430 in all
     - pass: 7 chains of 2,219 flops on ``clk`` and one of 89 on ``pclk``, 15,622 in all, the 192 spare flops included
     - 6.5 min
   * - known outputs after reset
     - pass (RTL) in all three runs
     - pass (RTL) in all three runs
     - 2 s
   * - SLVT share
     - pass: 3,822 of 69,994 cells, 5.46%
     - pass: 3,092 of 71,103 cells, 4.35%
     - 20 s
   * - trellis loop
     - pass: 878 registers, 10,945 pairs, worst slack 57.9 ps (lane 1, ``path_metric_1[0]`` to ``path_metric_0[16]``), none under an exception
     - pass: 878 registers, 10,945 pairs, worst slack 41.9 ps (lane 1, ``path_metric_0[0]`` to ``path_metric_0[17]``), none under an exception
     - 6.4 min
   * - outline and pins
     - pass: die 331.34 x 165.78 um, 54.5% of the core, 228 south and 102 north pins in order, 8 chains
     - pass: the same die, 228 south pins and 8 north pin groups in order
     - 11 s
   * - spare cells
     - (no spares)
     - pass: 64 groups, 1,216 cells, every register within 29.6 um of a spare of each kind
     - 14 s

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - fault reported
   * - ``scan_cut.py``: one flop's ``SI`` tied to 0
     - scan shift
     - the chain breaks at that flop, and the flops before it lie on no chain
   * - ``scan_enable_low.py``: one flop's ``SE`` tied to 0
     - scan shift
     - the chain's output follows no delay of its input
   * - ``reset_dropped.patch``: the APB slave's reset of ``apb_pslverr`` removed
     - known outputs
     - ``apb_pslverr`` unknown after reset in every run
   * - ``slvt_over.py``: every second LVT cell made SLVT
     - SLVT share
     - 52.6%, over the limit
   * - ``loop_period_500ps.tcl``: ``clk`` at 500 ps
     - trellis loop
     - pairs without positive slack
   * - ``loop_multicycle.tcl``: two-cycle setup into one path metric register
     - trellis loop
     - pairs under an exception
   * - ``pins_swapped.py``: ``coef_data[0]`` and ``coef_data[1]`` swapped
     - outline and pins
     - ``coef_data[1]`` out of order

Power window
------------

The power goal is taken over the workload run's measured segment, the
cycles in which the bench counts throughput, and not over the table update
before it. ``make power-window`` runs the workload on the RTL in the
simulator with a probe bound into the bench (``scripts/power_window.sv``),
which notes the time of the first coefficient beat taken in the measured
segment and of its last result beat. The window runs from the first to one
cycle after the last, and it must span the bench's own count of cycles.
``scripts/power_window.py`` then fails unless ``[power]`` ``from_ns`` and
``to_ns`` of ``signoff/rdoq.toml`` and ``signoff/power_sustained.toml``
equal those times within 0.5 ps. The run takes a few seconds and gives::

    power_window: measured segment 96034.284 to 141043.116 ns, 40512 cycles

Because the new RTL is cycle for cycle equal to release 1.2's at the ports,
the same window serves the baseline and the new layout.
``make power-window-selftest`` passes only if a window one cycle late and
a log without the probe's line both fail.

ACS proof
---------

``make acs-proof`` proves the ACS with its terms formed a stage ahead
equal to release 1.3's ACS. The reference is release 1.3's ``rdoq_pkg``
and ``rdoq_trellis_acs`` from ``tests/reference/release13_rtl/``
(``ACS_REFERENCE``) behind the output stage and start load that release
1.3 had, written in ``tests/cases/acs/acs_step_reference.sv``. The candidate is the current
``rdoq_acs_terms`` and ``rdoq_trellis_acs`` behind
``tests/cases/acs/acs_step.sv``. Both take the output stage's operands, a
start flag and both path metrics (185 bits), and give the option and the
next metric (28 bits). The equivalence checker proves them equal for every
input value; only a proof passes. Like the port comparison, the target
reads no git history and runs in a shallow clone.

``make acs-proof-selftest`` runs the proof on two changed copies of the
candidate, which must both be refused as different: ``no_reach.patch``
drops the saturation term of the state 1 total (the failing case of
design review finding S2), and ``end_max_bit2.patch`` compares the end sum
against MAX less 4 (sign-off's surviving mutant 21, which the bench
passes). Both are refused, and the proof passes in about 20 s.

``make acs-timing`` synthesizes the trellis alone at 1,000 ps for release
1.3's RTL (the same reference folder) and the current one, for comparison
only (tools/README.rst).

Cases of the extra bench
------------------------

The twelve runs of ``design.json`` are the bench's limit, and all of them
run the locked cases. Cases added later run as an extra bench of the same
top (``[[extra_bench]]`` in ``signoff/rdoq.toml``). Each uses a test name
that the locked bench knows and reads its files from its own folder with
``+cases=``. Sign-off's coverage and mutant checks count the extra runs,
except at a release, where only the design's bench counts.

``tests/gen_end_sums.py`` writes ``tests/cases/end_sums/``, 56 8x8 blocks
behind a frame start of table A, run as
``+test=saturation +cases=tests/cases/end_sums``. Position 0 of each block
holds a level of 2 to 11 and every later position a level of 0, so a
block can end only after position 0, and the residuals of the zero
positions set Zsum. The script reads each end sum from a copy of the model
that records it, and picks the residuals so that the end sum of state 0 or
state 1 is MAX, MAX less 1 to 6, 8 or 16, or 1 or 5 over MAX, two blocks
for each, and both states tied at MAX to MAX less 5. A second copy of the
model saturates the end sum from MAX less 4 (sign-off's mutant 21 of the
default draw). The script stops unless that copy changes the results of
exactly the blocks at MAX less 1 to 4 (24 of the 56). The table files
beside the case equal ``tests/cases/table_a.hex`` and ``table_b.hex``,
and the script stops if the model's tables differ from them.

``make end-sums-case`` writes the case again into ``build/cases/end_sums``
and compares it with the committed files. It was seen to fail on a
committed results file with one digit changed.

``make extra-bench`` runs every extra bench run on the RTL in the
four-state simulator, with the cell models of the scan check, and passes
when each run ends with ``BENCH PASS`` and prints no ``BENCH FAIL``. A
run that crashes, times out (120 s) or prints no verdict fails. Both
targets are in CI.

Because a release draws its mutants from the design's bench alone, the
same change is planted as sign-off fault ``end_test_max_less_4``
(``tests/faults/end_test_max_less_4.patch``), which ``make extra-bench``
must fail with ``BENCH FAIL: block 3``. On the RTL the case passes in
0.9 s, and on the patched copy it fails at block 3, a state 0 end sum at
MAX less 1: position 0 is no longer marked as the last coded position.

``tests/gen_traceback_start.py`` writes ``tests/cases/traceback_start/``,
run as ``+test=saturation +cases=tests/cases/traceback_start``. Six times
from idle it sends a 4x4 block, a 32x32 block, which the distributor gives
to lane 1, and a 4x4 block and two 8x8 blocks, which go to lane 0. The
4x4 block's traceback then starts in the cycle after the 8x8 block's last
row write, and its coefficient read waits behind two walk reads and the
next row write, so its survivor row arrives first. The alignment comes
from the lanes' timing in the RTL, which the model does not cover, so the
case is tied to this RTL. ``make traceback-start-case`` writes it again and
compares it with the committed files.

``tb/rdoq_reset_hold_tb.sv`` is an extra bench with its own top, run as
``+reset=apb`` and ``+reset=core``. It counts the core-register accesses
since the last reset, makes the access before each reset a write of 1 to
``ERROR`` or an accepted ``CTRL.CLOSE`` at an odd and at an even count,
and reads ``ERROR`` after the reset. Sign-off fault
``start_in_crossing_reset`` (``tests/faults/start_in_crossing_reset.patch``)
takes the crossing reset out of the core registers' start term, and
``make extra-bench`` must fail it with ``BENCH FAIL: frame_apb_reset_odd``:
``ERROR`` then reads 0 after the APB reset, because the held write clears
the FRAME bit again, and in ``close_apb_reset_odd`` it reads 4.

Surviving mutants that no port shows
------------------------------------

``make survivor-compare`` applies each patch in ``tests/cases/survivors/``
to a copy of the RTL and runs the transfer comparison with release 1.3's
RTL on it (section Transfer comparison with release 1.3). Each patch is a
survivor of sign-off's mutant draws written by hand, for all instances of
its module where the survivor hit one. The two queue-clock patches also
leave out the gate's assertion, as sign-off's mutants do. A patch passes
when all 12 runs give the same transfers as the reference. The target
fails on any difference or failed run, and was seen to fail with the
comparison's own ``complete_outside_window.patch`` in place of the
survivors. It takes about 70 s and is in CI.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - patch
     - survivor
   * - ``queue_entry62_clock_inverted.patch``
     - 9 of the default draw (design review H4)
   * - ``queue_entry39_clock_inverted.patch``
     - 12 of ``--seed 2``
   * - ``lane_enable_stuck.patch``
     - 20 of ``--seed 2`` and 23 of ``--seed 3``
   * - ``odd_lower_at_zero.patch``
     - 26 of ``--seed 2``
   * - ``upper_continuation_bit3.patch``
     - 17 of ``--seed 3``
   * - ``rows_left_bit5.patch``
     - 109 of ``--seed 2``

The comparison covers the transfers of the bench's runs and not every
port in every cycle, and not every input. For survivors 26, 17 and 109,
``runs/mutant_draws/survivor_reach.py`` checks the reason over a wider
range. It follows the walk count and its mutant from reset through every
reachable pair, tries every combination of magnitude, context code, last
position and context0 for the relief, and replays every block of the 12
locked runs in the model for levels of 0 in state 1. It fails when any
of the three is reached, and ``--odd-load`` adds an odd start count that
the walk count part must catch.

Timing by class
---------------

``make timing-classes`` (``scripts/timing_classes.tcl``) reads a layout
with sign-off's parasitics of one corner (``CLASS_CORNER``, SS by
default), takes the worst setup path of every failing endpoint and sorts
it by class: into a path-metric register from one (the loop), from an ACS
input register, or from elsewhere; into or out of an SRAM; into a clock
gate's enable; at a port; and the rest. It reports each class and unit
with its count, TNS and worst slack, and the worst path of each. It is a
record, not a check: it read release 1.3's layout at 1.0 GHz for the
baseline (runs/speed_baseline.rst), where it found sign-off's 350 failing
endpoints and worst slack.

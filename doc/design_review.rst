Design review
=============

The plan of ``rdoq`` was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below has its failing case, its severity, the fix
that the specification now carries (or the reason for none), and the test
or run that shows it. Findings R1 to R14 come from the review of the first
plan, C1 to C3 from a second review of the plan, and P1 to P8 from the
project's own review of the specification and its first runs.

The test runs named here are runs of the top-level testbench
(``+test=NAME``), listed in the verification plan. Model checks are cases
of ``python3 model/rdoq_model.py --selftest`` and
``python3 model/cycle_model.py --check``.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A 32x32 block goes to lane 0 and 4x4 blocks follow to lane 1, which fills two fixed 64-row survivor halves and idles for about 1,500 cycles (0.35 steps per lane per cycle).
     - high
     - Each lane's 128 survivor rows are a ring, N/16 rows a block, and each row is freed as soon as the traceback has reread it.
     - cycle model on the 32x32 + 64 4x4 sequence (0.943) and the sustained workload (0.937); runs ``ring_wrap`` and ``workload``
   * - R2
     - The rings hold up to 128 small blocks a lane, but no unit stores their descriptors until traceback.
     - high
     - A descriptor queue of D = 64 blocks a lane, set by the cycle model; the distributor skips a lane whose queue is full.
     - cycle model (D = 32 fails with 0.493 on the sequence); trial synthesis count; run ``backpressure``, which fills the queues until the bus stalls
   * - R3
     - The cost generator writes while the lanes are idle, when their clock gates are closed, and an idle lane sees no clock edge during reset.
     - high
     - The gate's enable is the lane's busy flag, a beat for the lane, the core reset or the open update window.
     - run ``tables`` (update with both lanes idle, then a block of each size); gate-level runs from random starts; the four-state reset simulation; the assertion ``lane_clock_open`` in the top
   * - R4
     - An update requested at beat 100 of a 512-beat block stops ``coef_ready``; the lane never goes idle, the update never starts, and the bus hangs. Back-to-back frames also run frame N+1 on frame N's costs.
     - high
     - A frame bit in the descriptor; the distributor holds that block, the walks drain, the window opens, and a closing write resumes. Probability writes outside the window end with ``apb_pslverr``.
     - run ``update_beats`` (frame-start block after a block at each beat offset, with ``res_ready`` held low, and a late update); the bench's APB watchdog
   * - R5
     - Holding a frame's probabilities until the lanes are idle needs about 12,700 flops.
     - medium
     - The cost generator converts each context as its third word arrives and keeps only the previous context's costs.
     - trial synthesis count of the cost generator (1,411 cells); run ``tables``, checked bit for bit through the results
   * - R6
     - With ``rst_n`` synchronized only in ``clk``, an APB write during a core reset waits for the whole reset and completes after it.
     - high
     - Each reset is synchronized into both domains, and either reset clears both sides of the crossing through its own domain's copies.
     - runs ``core_reset``, ``apb_reset`` and ``both_resets`` (each reset in each phase of a transfer, then an access in the first cycle after release); sign-off's crossing check
   * - R7
     - ``coef_ready`` is still 1 in the first cycle of reset, so a beat offered then is accepted and lost.
     - high
     - ``coef_ready`` and ``res_valid`` are gated with the synchronized reset of their domain.
     - run ``core_reset`` (``rst_n`` in each cycle of a transfer, with the bench's assertion that no handshake completes in reset)
   * - R8
     - A start flag at beat 20 of an 8x8 block leaves lane 0 waiting for beats that never come, and the merger waits forever.
     - medium
     - The beat count comes from the first descriptor; a misplaced start pads the block, a missing start drops the beat, and both set ``ERROR.FRAME``.
     - run ``framing`` (start at beats 2, N/4 and N/2-1, a missing start, each unused descriptor code)
   * - R9
     - One step's rate term can reach 99.9% of the 26-bit range, and unscaled distortion saturates both states after about 241 steps of a 32x32 block.
     - medium
     - Branch metrics are scaled ahead of the loop with the shift d and the multiplier in the same units (finding C2 moved d).
     - model checks "32x32 at step 1828 unsaturated" and "stress saturates"; run ``saturation`` (bit for bit while saturating); no saturated step in the workload
   * - R10
     - Seven macros with a 12 um channel each take 300.2 um of a 300 um core.
     - high
     - The survivor SRAM leaves the row for the south band; six macros and their channels fit with halos and a centre column.
     - floorplan check in CI (macro legality, halos, orientation, pin sides); global-route overflow at the channel mouths
   * - R11
     - With ``scan_en`` held at 1, the timer passes no clock edge through the lane gates, so the flow leaves every lane flop untimed in shift, and scan hops fail hold at FF.
     - high
     - The flow's constraints leave ``scan_en`` free; only sign-off's modes hold it.
     - sign-off hold in ``shift`` at FF
   * - R12
     - Hold padding on the 1,670 SRAM inputs adds 5,000 to 8,000 buffers outside the estimate.
     - medium
     - The SRAM clock pins hang on the register tree, and the buffers are counted before the outline is frozen.
     - placed and clock-tree cell counts in the run records
   * - R13
     - The kit's models OR a write into the old row and give X after a cycle with the chip enable low, so a reused ring row reads back merged levels.
     - high
     - The specification states the SRAM behaviour assumed, every read is captured, and the project's own models stand in for both macros.
     - runs ``ring_wrap`` (every ring wrapped twice, every survivor row reused) and ``tables`` (two different tables)
   * - R14
     - In 4x4 traffic the merger changes lane every 8 beats and pays about 4 cycles each time.
     - medium
     - A traceback starts when its walk ends and fills a result buffer; the merger reads the order FIFO one block ahead.
     - run ``small_blocks`` (``res_valid`` never falls at a block change while ``res_ready`` is high)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - VP9 codes the end-of-block decision only after a non-zero token. Without a continuation cost, a zero at a position with end-of-block probability 8/256 followed by an end of block costs 23 against 80, so the trellis ends a block right after a zero, which VP9 cannot code, and tokens after a zero pay 2.2 bits that are never sent.
     - high
     - Each row holds its two contexts' continuation costs in its 16 spare bits. A token after a zero candidate pays its cost less the continuation cost, and no block ends right after a zero.
     - model checks "no end after a zero" and the exhaustive search over 403 blocks; every bench run compares the RTL bit for bit with the model
   * - C2
     - A distortion shift fixed by transform size leaves about 1.25 units for a half-step error at step 8 in a 32x32 block, so rates round to 0 or 1 and levels are chosen at random.
     - medium
     - The shift follows the step, ``d = max(0, 2w - 12)``, and the multiplier is given in the shifted units, so distortion is exact up to step 63 and a 16-bit multiplier holds 0.3 step squared a bit at every step.
     - model checks "32x32 at step 8 unsaturated" and the shift table; run ``sizes`` covers steps from 8 to 1,828
   * - C3
     - An APB reset after 100 contexts of an update leaves the generator at context 100; software restarts from context 0, the costs land 100 contexts late, and the closing write is accepted.
     - high
     - The ``clk`` copy of ``presetn`` clears the generator's word count and kept costs, and ``CTRL.CLOSE`` is refused until 1,584 words have been written since the window opened or the last APB reset.
     - run ``apb_reset`` (reset in mid-update, early close refused, restart checked bit for bit)

Findings of the project's own review
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A lane that takes a block only when its ring has room for the whole block idles while it drains towards the 1,024 free words of a 32x32 block: 0.746 on the sustained workload for every D.
     - high
     - A lane takes a block with one free ring row; each later row waits for a free row, and the traceback frees rows as it rereads them.
     - cycle model, policy ``row`` against ``block``
   * - P2
     - Survivor rows freed only at the end of each traceback hold whole blocks that wait for the other lane, and a 32x32 walk waits for 1,024 free steps: 0.860, and below 0.85 on short runs.
     - high
     - Each survivor row is freed as soon as the traceback has reread it.
     - cycle model (0.937 after the change); run ``workload``
   * - P3
     - With the shift chosen for distortion headroom alone, a 4x4 block at step 400 needs a multiplier above 65,535, so a third of realistic blocks would weigh rate too little.
     - medium
     - The shift follows the step alone (finding C2).
     - model shift table
   * - P4
     - A path that codes a ZERO token at the last position ends a block on a zero, which VP9 does not code.
     - medium
     - The start metric of a zero candidate at position N-1 is the maximum.
     - model exhaustive search
   * - P5
     - With one lane the survivor ring would be 256 rows, which the 7-bit row addresses cannot reach.
     - low
     - One lane keeps a 128-row ring.
     - trial synthesis at one lane
   * - P6
     - The descriptor queue at D = 64 is 43% of a lane's cells, against 3,500 cells planned for the whole coefficient buffer.
     - medium
     - Accepted: the sequence of R1 needs the depth. The count corrects the plan's estimate.
     - trial synthesis record
   * - P7
     - A result buffer only as deep as the traceback pipeline stalls the traceback on its own credits (0.746 on the workload in the cycle model).
     - medium
     - The traceback starts a pair only when a buffer slot is free for it, and the buffer covers the pipeline and the credit return.
     - cycle model; run ``small_blocks``
   * - P8
     - An APB access that begins just after ``rst_n`` rises can still see the core in reset.
     - low
     - The interface document states the outcome: such an access may end with ``apb_pslverr`` for 4 cycles of ``pclk``, and is served from the fifth.
     - run ``core_reset``

Findings of the release 1.0 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Release 1.0 has no spare cells, so a change of function after tape-out needs every mask again.
     - high
     - 64 groups of 18 spares on a 21.6 x 24.3 um grid, inputs tied, outputs open, fixed and kept out of repair; the spare flops sit on the scan chains (specification, section Spare cells).
     - ``make check-spares`` and ``make spares-selftest`` (seven damaged layouts, each caught); scan shift through the chains with the spare flops; SIGNOFF PASS on layout-11 in the record and release runs, with no entry for the spares (runs/layout11.rst)
   * - S2
     - The tree stage read -139.6 ps of setup before repair on layout-9, and repair added 1,560 cells: the last flop of each restitched chain drove a bare wire across the die to its scan output port, on a net that also feeds logic.
     - medium
     - Each chain ends in a buffer beside its last flop.
     - the tree stage's unrepaired timing in the flow log (+7.0 ps, 345 setup cells, on the first layout with the fix; +5.1 ps on layout-11)
   * - S3
     - 655 of layout-9's 1,543 hold buffers padded paths that passed, because the 10 ps hold margin was not measured.
     - medium
     - The gap between the flow's extraction and sign-off's was measured endpoint by endpoint (at most 6.9 ps at FF), and the margin is 8 ps.
     - runs/hold_gap.rst; the hold census of the final stage (1,178 buffers, 287 padding, on layout-11)
   * - S4
     - The constraints stated no clock-path transition, and layout-9's trunk nets reached 68.6 ps at SS, over sign-off's 60 ps clock slew bar.
     - medium
     - ``set_max_transition -clock_path 60`` on both clocks, the tree aimed at 50 ps (55 ps on layout-10, see S5), and every stage from global route on fails on a clock pin over the limit.
     - runs/clock_slew.rst; the clock slew report of each stage
   * - S5
     - On the first layout with the finer spare grid the SRAM clock tap of the survivor memory walked up from a tree buffer that also drives a lane clock gate to the root net: 83.1 ps at SS at global route. With that fixed, a trunk that also feeds two SRAM clock buffers read 60.3 ps.
     - medium
     - The tap starts only from leaves that drive registers alone, and the tree aims at 50 ps, leaving room for the SRAM clock buffers that the tree builder does not see.
     - the clock slew report of each stage (layout-11: 55.2 ps at SS, 46.9 ps at FF, final stage); the stage failed on both first trials
   * - S6
     - The first spare grid (27 x 18.9 um) put no group in the upper channels between each lane's cost SRAMs, so the branch metric's registers there lay up to 85 um from a spare.
     - medium
     - The grid is chosen by ``make spare-grid`` on the placed layout: 21.6 x 24.3 um, at least two groups in every unit's register region.
     - ``make check-spares`` distance table on layout-11: at most 29.6 um from any register to a spare of each kind
   * - S7
     - The grid of S6 was fitted to one placement. On revision 2's placement, the same grid with the cells moved 1.08 um south leaves the core registers without a group, and 114 of its 120 origins on a 2.16 um step leave some unit's region with fewer than two groups.
     - medium
     - Groups are placed by a rule computed from the placement: two in each unit's register region at sites taken from its registers, and one in every cell of a 25.2 x 27 um pitch that holds none. The spare check computes the sites again and asks for two groups in every region.
     - ``make spares-rule-selftest`` (the placement as placed and 11 moved copies pass, the fixed grid fails on one); ``make check-spares-placed`` on the spare stage of revision 2 (runs/spare_rule.rst)

Findings on the idle ECO (revision 2)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Firmware reads ``IDLE`` 1 while the producer still offers beats. A beat taken after the sample, and before the synchronized ``rst_n`` reaches the core, starts a block that the reset loses.
     - high
     - The interface document, section Idle status, gives the sequence (stop the producer, keep taking results, poll ``IDLE``, then reset) and states the race and its span. ``IDLE`` cannot close it, because the sample and the reset cross two clock domains.
     - ``+test=core_reset``: the drain stops the producer, reads ``IDLE`` 1 and resets with every taken block complete; the integration notes, section Software
   * - E2
     - ``IDLE`` read around a reset of either domain. During a core reset the core cannot answer; after an APB reset alone the blocks in flight are kept, so an ``IDLE`` of 1 there would lose them at the next core reset.
     - medium
     - ``IDLE`` is a function of core-domain state only, which ``presetn`` does not clear, so it reads 0 after an APB reset with a block in flight and 1 after a core reset. An access during a core reset ends with ``apb_pslverr`` as before.
     - ``+test=apb_reset`` (0 with a block in flight, 0 in the window, 1 through the sweep), ``+test=core_reset`` and ``+test=both_resets`` (1 after the reset); the reset check on the patched RTL
   * - E3
     - A spare flop takes the clock domain of its grid cell, so a register built from one near the APB slave (``spare_60``) would be in ``pclk``, and an ``IDLE`` register there would cross domains without a synchronizer.
     - medium
     - The ECO uses no spare flop: ``IDLE`` is combinational from ``clk`` registers into the ``clk`` response register, sampled like the other ``STATUS`` fields.
     - sign-off's crossings check on the ECO layout; the spare check's list of used spares (gates only)
   * - E4
     - New loads on existing nets slow the paths through them, and a new net that climbs from the south band to the core registers is long. The ECO adds a pin to 14 base nets (distributor, merger, lane busy, address decode), and on its first layout the climb was one 173 um net from a NOR2, with 379 ps of slew at SS against the 320 ps limit.
     - medium
     - No loop net is touched. A spare buffer in the centre gap splits the climb into 74 and 97 um (110 ps of slew at the far end), and the response register's path through it has 458 ps of slack at SS in the flow's timing.
     - loop check before and after on sign-off's parasitics; the ECO report's new paths at SS and FF (runs/idle_eco.rst)
   * - E5
     - The router moves wires of neighbouring nets and of the clock trunks to make room for new ones, which would change nets outside the ECO and could break timing that sign-off already passed.
     - high
     - Every net that the ECO does not touch is held as special wiring while the touched nets are routed, and only their wiring is spliced into the released DEF.
     - sign-off's frozen check (base layers, pins, pin order, outline and clock tree unchanged, 28 nets rerouted, V5 to M9 unchanged)
   * - E6
     - The ID bits change in the ``pclk`` read mux, where the two bits share gates with the crossing's response path; a wrong swap would corrupt ``apb_prdata[1:0]`` of every core register read.
     - medium
     - Bit 0 takes the response terms of a zero bit and bit 1 those of a one bit, on existing gates and a freed OR2; no spare is needed.
     - sign-off's equiv and rtl checks against the patched RTL; ``+test=tables`` (``ID``) and every register compare of the bench
   * - E7
     - Sign-off's rtl check on the ECO passes with 479 of its 48,152 compare points, the squares of the branch metric, resting on 20,000 random cycles rather than a proof (478 on the base), so a wrong rewiring that reached only those points could pass it.
     - medium
     - The ECO does not touch the branch metric; the project's equivalence job proves the whole final netlists against their RTL, beside sign-off's check.
     - ``make idle-equiv`` and ``make equiv-final`` (both proved), and the same job failing on a copy of the ECO netlist with one spare NAND2 made an AND2 (runs/idle_eco.rst, section Equivalence of the final netlists)

Findings of the release 1.3 plan review
---------------------------------------

The plan of the power recovery (revision 2 in the sources, clock gates on
register banks, a new layout in the frozen outline) was read for faults in
ordinary operation, at reset and in shift, and against the power figure
itself. Rows H1 to H4 are the hazards of the changes that were made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - The workload writes all 1,584 probability words before its first block, so the whole run is mostly the table update, which is about 0.2% of a frame in the chip. Quieting the update alone could meet a target on the whole run.
     - high
     - The goal is taken over the workload's measured segment, from its first beat taken to one cycle after its last result beat (96,034.284 to 141,043.116 ns, 40,512 cycles), for the baseline and the new layout alike, with the whole-run figure beside it.
     - ``make power-window`` (the window equals the bench's segment; its self-test refuses a window one cycle late); the baseline in both windows (runs/power_baseline.rst)
   * - P2
     - The SRAM Liberty charges its clock energy on every edge whatever the chip enable does, and the limits add 12.6 mW, so SRAM clock gates would meet the target on a model artifact.
     - high
     - The goal is on ``power_mw`` less ``macro_power_mw`` (``block_power_mw`` in ``signoff/rdoq.toml``). No SRAM clock gate and no cost-row reuse.
     - sign-off's goals check on ``block_power_mw`` in the record and release runs: 17.613 mW against at most 24.872 (runs/layout13.rst)
   * - P3
     - A gate in front of an SRAM leaves the tree stage no register leaf to hang the SRAM's clock on, or clocks it late and pays hold buffers on up to 1,670 SRAM inputs.
     - high
     - No gate stands in front of an SRAM. Every new gate drives registers only.
     - the hold census of the new layout (SRAM class, runs/layout13.rst) and sign-off's hold at SS and FF
   * - P4
     - The synthesis tool's own clock gating ties no test pin to ``scan_en``, so in shift nearly every bank's gate stays closed and the chains through the descriptor queues stop.
     - high
     - Every new gate is the block's clock-gate wrapper (``rdoq_clock_gate``), instantiated in the RTL with its test enable on ``scan_en``. Synthesis infers no gates of its own.
     - ``make check-scan`` (all 8 chains shift through every flop), ``make check-reset`` and sign-off's gate-level runs in the record and release runs
   * - P5
     - A mutant that only makes the design do redundant work gives the same outputs, and with the bench locked it stays a miss.
     - medium
     - No reuse logic. Each gate's enable is the load condition of its registers, which keep no load enable of their own, so a stuck enable changes what they hold. The mutant check ran with the default draw on each RTL change.
     - sign-off's mutants on the first change (queue and result buffer gates: 29 of 30, control 18 of 20) and on the final RTL (29 of 30, control 20 of 20, 2 more proved equivalent); the survivor is H4
   * - H1
     - A gate closed during reset could keep a register from its reset value, and an enable unknown in reset could make a gated clock unknown.
     - medium
     - No gated register has a reset. The registers that decide whether a bank is read (queue pointers and counts, the result buffer's count, the word sequencer) are reset and ungated.
     - ``make check-reset`` (every control output known after the minimum resets, three runs); the reset runs of the bench (``core_reset``, ``apb_reset``, ``both_resets``) equal to release 1.2's at every output in every cycle (``make port-compare``)
   * - H2
     - In shift a bank gate that stayed closed would stop its flops on the chain.
     - high
     - The test enable of every gate is ``scan_en``, so shift opens every gate.
     - ``make check-scan`` on the final layout (8 chains, 15,631 flops) and sign-off's shift timing
   * - H3
     - A bank read while its gate is closed must give the value that it last loaded.
     - medium
     - A closed gate holds the bank as a load enable would. The readers read register outputs and never the bank's inputs.
     - ``make port-compare``: every output of all 12 bench runs equal to release 1.2's RTL in every cycle of ``clk`` and ``pclk`` (2,598,382 samples each side); ``ring_wrap`` wraps every ring twice
   * - H4
     - A bank gate clocked by the inverted clock loads its bank half a cycle early with the same data. No reader uses an entry in that half cycle, so the ports do not change and the locked bench cannot see it. It survives sign-off's default draw (survivor 10, entry 62 of lane 0's queue).
     - low
     - Each gated bank has an RTL assertion that its gated clock is high only while its clock is high (``gate_follows_clock``), which fails on that mutant in the ``workload`` and ``ring_wrap`` runs when it is applied to the RTL by hand. Sign-off draws its mutants on a netlist of the RTL without assertions, so the survivor stays, and it is listed.
     - sign-off's mutant check (survivor listed, the check passes at 29 of 30); the assertion seen to fail on the mutated RTL

Findings of the release 1.4 plan review
---------------------------------------

The plan of the 1.0 GHz speed grade (the ACS with its terms a stage ahead,
stages only where a path asks for them, the same function and register
map) was read for faults in ordinary operation, at limits and mode changes,
and against the budgets, with release 1.3's RTL traced by hand. H4 above
stays open: the same inverted gate clock survives the release 1.4 draw as
survivor 9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A descriptor-queue entry enable registered a cycle ahead is captured in the cycle before a push, in which an idle lane whose gate is shut has no clock edge. The entry stays shut, the walk reads a stale descriptor, and every first block after a reset hits it.
     - high
     - The queue entry enables stay combinational. Release 1.4 registers no gate enable and changes nothing in the queue.
     - every bench run (each begins with idle lanes, and 14 blocks of six runs start with the block empty, ``make latency-check``); ``make port-compare`` equal to release 1.3 in all 12 runs; sign-off's mutants on the new RTL (28 of 30, control 20 of 20, no survivor in an enable)
   * - S2
     - With both metrics at MAX, ``branch_0 = 5``, ``branch_1 = 0`` and the end at MAX, release 1.3 takes state 0 (both totals saturate to MAX, lowest option on a tie). A compare on metric differences alone takes state 1.
     - high
     - The saturation terms stay: ``P(1) + branch_1 >= MAX`` in the ACS, and an end gap of MAX where the end is MAX, which stands for the registered end-at-MAX test. The sums and their saturation stay in the loop.
     - ``make acs-proof``: the ACS with its terms equals release 1.3's over all 185 input bits; its self-test refuses the copy without the first term and sign-off's surviving mutant 21; the trellis synthesized alone at 1.0 ns (``make acs-timing``)
   * - S3
     - Release 1.3's power scaled by the clock plus 10% is used up by the stages that the plan could add (about 1,180 always-clocked flops) before SLVT leakage and hold buffers.
     - medium
     - The goal is release 1.3's goal value, 24.872 mW. No stage was added outside the ACS's terms, which replace the registered end and start values.
     - sign-off's power and goals checks in the sustained window at 1.0 GHz (runs/layout14.rst)
   * - S4
     - The worst path outside the loop runs from the branch-metric registers into the path metrics, where no stage can reach.
     - medium
     - The ACS's branch-only terms are formed a stage ahead, so every path into the path metrics compares on two or three operands. The loop check times the ACS term registers beside the loop.
     - the baseline at 1.0 GHz (runs/speed_baseline.rst: loop -60.7 ps, branch registers -64.6 ps, traceback product -70.6 ps); ``make check-loop`` on the new layout
   * - S5
     - Added stages move the cycle in which the update window opens, so STATUS polls differ in number and a transfer-by-transfer comparison with release 1.3 fails on a correct design. Different clock periods also move every crossing.
     - medium
     - Both RTLs at one ``clk`` period; the coefficient and result streams and every APB transfer but STATUS reads compared exactly, STATUS as its ordered list of distinct values.
     - ``make port-compare`` (12 runs, 0 differences); its self-test: a STATUS change that the bench passes differs in all 12 runs, and a copy with a trellis stage and a later window passes

Findings of the release 1.5 plan review
---------------------------------------

The plan of the smaller outline (release 1.4's RTL laid out again in a
slot of at most 43,944 um2) was read against its budgets: area,
utilization, routing, timing at SS, hold at FF, port budgets, IR drop,
power and spares. H4 above stays open with the RTL unchanged, and
survivor 21 of release 1.4's draw stays beyond the locked bench, caught by
``make acs-proof`` alone (S2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - The largest 2:1 core under the slot is 292.086 x 143.91 um. At 53% it leaves about 4,800 um2 for cells after the 17,460 um2 of macros, against layout-14's 10,540 um2, and the macros and cells fill 66.6% to 68.7% of it, outside the floorplan check's band of 43% to 61%.
     - high
     - The starting utilization is 67%, which the slot forces (specification, section Floorplan). ``CORE_UTILIZATION`` is 67 and the core width is fixed at 292.086 um; the check's band follows the setting (57% to 75%), and the check fails a die over the slot.
     - ``make check-floorplan`` on layout-15 (die 43,936.3 um2, 65.6% placed); ``make test-check-floorplan``: a die of the 900 MHz outline fails on the slot, and a die 12 um low on the 2:1 shape
   * - A2
     - An outline frozen at a placed slack of -50 ps would sign off near -30 ps, and neither the die nor the RTL can change after it.
     - high
     - The outline was frozen only on a trial whose placed setup, loop and ACS-term slacks at SS were all positive and whose global route had no overflow.
     - the trials of runs/layout15.rst: 15a placed at -3.7 ps and was not frozen; 15d placed at +18.9 ps, loop +29.1, ACS terms +35.3, with no overflow on any layer, and was frozen

Findings of the release 1.5.1 verification review
-------------------------------------------------

Release 1.5.1 changes neither the RTL nor the layout. Its review read the
survivors of sign-off's mutant check in three draws (the default one and
``--seed 2`` and ``--seed 3``), each against the specification and the
RTL, and asked for each survivor whether any input at the ports can make
an output differ in some cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The end of block saturates from MAX less 4 instead of MAX (survivor 21 of the default draw). No locked run brings an end sum within 4 of MAX, so a wrong end of block after a sum of MAX less 1 to 4 passes the bench.
     - medium
     - A case from the model and the locked tables puts end sums at MAX, MAX less 1 to 6, 8 and 16 and over MAX in either state, and tied in both states (the checks document, section Cases of the extra bench).
     - sign-off's mutants with the extra bench: 29 of 30 in the default draw, 21 caught; sign-off fault ``end_test_max_less_4``
   * - V2
     - A release draws its mutants from the design's bench alone, and the design's bench holds at most twelve runs, all of them locked cases. A case added later is not counted at a release.
     - low
     - The change of survivor 21 is also planted as a sign-off fault, which ``make extra-bench`` must fail, and the fault runs at a release.
     - the release run's faults check
   * - V3
     - The count of filled coefficient entries in lane 0's traceback has bit 1 of its next value inverted (survivor 28 of ``--seed 3``). The count is off by 2 on every other edge, which mostly only delays results. It gives a wrong level only where a traceback starts while its coefficient read is held behind row traffic, so its survivor row arrives first, and no locked run makes that order.
     - medium
     - A case (``tests/gen_traceback_start.py``) sends, six times from idle, a 4x4 block, a 32x32 block that goes to lane 1, and a 4x4 block and two 8x8 blocks to lane 0. The 4x4 block's traceback then starts in the cycle after the 8x8 block's last row write.
     - ``--seed 3`` with the extra bench: 28 caught (``BENCH FAIL: block 18``); ``make traceback-start-case``
   * - V4
     - A descriptor-queue entry clocked by the inverted clock (survivor 12 of ``--seed 2``, entry 39 of lane 0) loads the same descriptor half a cycle early, as in H4. Nothing reads the entry until the block's last row is in, at least 8 cycles later, so no port can differ.
     - low
     - None in the design. The gate's assertion ``gate_follows_clock`` fails on such a clock, as for H4. It stays a listed survivor, as H4 does.
     - ``make survivor-compare`` (``queue_entry39_clock_inverted.patch``, the assertion left out as sign-off leaves it out): 0 differences in the transfers of all 12 bench runs; the same for H4's entry 62
   * - V5
     - Lane 1's clock gate enabled in every cycle (survivor 20 of ``--seed 2``, 23 of ``--seed 3``). While a lane is idle its registers either have their load enables low or hold settled feed-forward values, the SRAM models hold their outputs, and cost writes come only in the update window, when the gate is open anyway. Only the path metrics drift, and every block's first step loads them with start values. No port can differ, and only power changes.
     - low
     - None. The enable saves power and has no function.
     - ``make survivor-compare`` (``lane_enable_stuck.patch``, both lanes always clocked): 0 differences in the transfers of all 12 bench runs
   * - V6
     - The lower candidate of an odd position formed as level minus 1 even at level 0 (survivor 26 of ``--seed 2``). At a zero level both candidates have the same token, cost, distortion, context and relief, so both states tie and the trellis always picks state 0. The wrong value is never selected.
     - low
     - None. No reachable state selects the value.
     - ``runs/mutant_draws/survivor_reach.py``: over the 1,851 blocks of the 12 locked runs, 69,931 positions at level 0 before the end of block, none in state 1; ``make survivor-compare`` (``odd_lower_at_zero.patch``): 0 differences
   * - V7
     - Bit 3 of the upper context's continuation cost held at 1 (survivor 17 of ``--seed 3``). Relief applies only where the lower position's candidate is 0 in state 0, or at most 1 in state 1. That position's energy class is then 0, which always selects the lower context, so the upper continuation cost never reaches a rate.
     - low
     - None. The upper continuation byte of every cost row (bits 255:248) is written by the cost generator and never used. It is listed and left in the design.
     - ``runs/mutant_draws/survivor_reach.py``: in all 2,097,152 combinations of magnitude, context code, last position and context0, relief never meets the upper context; ``make survivor-compare`` (``upper_continuation_bit3.patch``): 0 differences
   * - V8
     - Bit 5 of the walk reader's row count inverted at each decrement (survivor 109 of ``--seed 2``, control). Blocks start the count at 2, 8, 32 or 128, all even. From an even count, two mutated decrements equal a subtraction of 2 and the odd value between is never 0. The count is only compared with 0, so it reaches 0 after the same number of reads.
     - low
     - None. The count's zero test is unchanged on every reachable value.
     - ``runs/mutant_draws/survivor_reach.py``: 129 reachable pairs of true and mutated counts from reset, none where the zero test differs (an odd start count makes it fail); ``make survivor-compare`` (``rows_left_bit5.patch``): 0 differences

Findings after release 1.5.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - An APB reset after an odd number of core-register accesses acts the last one again. The reset forces the acknowledge toggle to 0 while the synchronized request toggle still shows 1 for 20 to 30 ``clk`` cycles, and the start of a request did not look at the reset. A held write of 1 to ``ERROR`` clears a FRAME error set after it, and a held ``CTRL.CLOSE``, with the window now closed, sets ``ERROR.SEQUENCE``.
     - high
     - A request starts only while neither reset holds the crossing, so no register of the ``clk`` domain acts on the request word in reset. The sign-off configuration's qualified crossing of the request word names the registers that it feeds.
     - extra bench runs ``reset=apb`` and ``reset=core`` (the verification plan); sign-off fault ``start_in_crossing_reset``; sign-off's crossing check

Equivalence: the x constant of the reference
============================================

The equivalence job proves the placed netlist against a reference that
synthesis writes from the RTL. Up to layout-8 the job ran with x values of the
reference taken as don't care, because the reference reported an x constant
("x Const in rdoq") whose source had not been traced. A second finding
("x Index in rdoq") came from an older RTL, in which the rate select of the
branch metric could read past the 12 token costs. The RTL at the freeze
repeats the CAT6 cost over the spare indexes, and that finding is gone.

Trace
-----

The reference was written again as JSON and ``scripts/trace_x.py`` followed
every x from its cell to the registers that it reaches. There are 16 such
cells, every one a parallel mux whose no-match input is x. Each one comes from
a register that an ``if`` / ``else if`` chain or a ``case`` assigns in some
branches only, so that it keeps its value in the others. The reference
writes the chain as a parallel mux of the branches, leaves the no-match input
at x, and puts a hold mux or a reset gate after it. The x is therefore never
loaded, and no RTL line assigns a don't-care.

=====================================================  ====================================
Register (both lanes where a lane is named)             Branch writes in the RTL
=====================================================  ====================================
``u_core_registers.serving``                            ``rdoq_core_registers.sv`` 119, 126
``u_cost_generator.step``                               ``rdoq_cost_generator.sv`` 122, 127
``u_distributor.output_remaining``, ``expect_first``    ``rdoq_distributor.sv`` 244 to 248
``u_distributor.settle``                                ``rdoq_distributor.sv`` 301, 307
``u_merger.u_order.count``, ``full``                    ``rdoq_fifo.sv`` 37 to 47
``u_walk_reader.read_row``, ``rows_left``               ``rdoq_walk_reader.sv`` 86 to 90
``u_traceback.coef_rows_left``                          ``rdoq_traceback.sv`` 202, 204
``u_traceback.survivor_rows_left``                      ``rdoq_traceback.sv`` 225, 227
``res_data`` (merger output skid buffer)                ``rdoq_skid_buffer.sv`` 37, 39
=====================================================  ====================================

Nine of the 16 are held by a mux whose select is the OR of the same branch
conditions. The other seven reach their register through a reset gate as
well, so the trace names them "behind further logic" and leaves the judgement
to the proof.

Proof with x free
-----------------

The job now always runs with ``golden_x: free``, under which the netlist must
agree with the reference whatever each x holds. On the placed netlist of
layout-8 the proof passed in 33 s at 4 threads::

    equiv: the reference holds x values:
      x Const in rdoq
    trace_x: 16 traced to registers, 0 not traced
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

The same job on a copy of that netlist with one AND2 cell turned into an OR2
failed, as it must::

    Verdict: NOT-EQUIVALENT (exit 1)

No RTL was changed, so the testbench, mutants and coverage were not run again
for this item. The excerpts are in the tool layer's log folder.

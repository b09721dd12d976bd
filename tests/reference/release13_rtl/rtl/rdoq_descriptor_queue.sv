// rdoq descriptor queue
module rdoq_descriptor_queue
  import rdoq_pkg::descriptor_t;
#(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // arrival
  input  logic        push,
  input  descriptor_t push_descriptor,
  input  logic        block_arrived,
  output logic        free,
  output logic        empty,
  output logic [11:0] pending_steps,

  // walk
  output logic        walk_ready,
  output logic [1:0]  walk_size,
  input  logic        walk_take,
  output descriptor_t walk_descriptor,
  input  logic        walk_next,
  input  logic        walk_step,
  input  logic        block_done,
  output logic        walk_idle,

  // traceback
  output logic        coef_ready,
  output logic [1:0]  coef_size,
  input  logic        coef_take,
  output logic        survivor_ready,
  output logic [1:0]  survivor_size,
  input  logic        survivor_take,
  output logic [1:0]  trace_size,
  output logic [10:0] trace_dc_step,
  output logic [10:0] trace_ac_step,
  input  logic        trace_release,
  input  logic        entry_release
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic index_t next_index(index_t index);
    return (index == index_t'(DEPTH - 1)) ? index_t'(0) : index + index_t'(1);
  endfunction

  function automatic logic [11:0] block_steps(logic [1:0] size);
    return 12'd16 << {size, 1'b0};
  endfunction

  descriptor_t entries [DEPTH];

  index_t push_index;
  index_t walk_take_index;
  index_t walk_index;
  index_t coef_index;
  index_t survivor_index;
  index_t trace_index;

  count_t held;
  count_t arrived;
  count_t unwalked;
  count_t coef_waiting;
  count_t survivor_waiting;

  index_t walk_take_next;
  index_t walk_next_index;
  index_t coef_next;
  index_t survivor_next;
  index_t trace_next;

  logic [11:0] steps_in;

  // store the descriptor of a new block
  // Each entry is clocked only in the cycle in which it loads, because a
  // queue takes at most one descriptor a cycle and most entries sit for
  // thousands of cycles. Shift opens every gate.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        load;
    logic        entry_clk;
    descriptor_t entry_q;

    assign load = push && push_index == index_t'(entry);

    rdoq_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // Each entry is a register of its own, not a memory with a write port a
    // gated clock, which the proofs cannot model.
    always_ff @(posedge entry_clk) begin
      entry_q <= push_descriptor;
    end

    assign entries[entry] = entry_q;

    // A gated clock is high only while its clock is high.
    gate_follows_clock : assert final (!(entry_clk === 1'b1 && clk === 1'b0));
  end

  // advance a cursor for each reader, all in block order
  assign walk_take_next = walk_take ? next_index(walk_take_index) : walk_take_index;
  assign walk_next_index = walk_next ? next_index(walk_index) : walk_index;
  assign coef_next = coef_take ? next_index(coef_index) : coef_index;
  assign survivor_next = survivor_take ? next_index(survivor_index) : survivor_index;
  assign trace_next = trace_release ? next_index(trace_index) : trace_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_index <= '0;
      walk_take_index <= '0;
      walk_index <= '0;
      coef_index <= '0;
      survivor_index <= '0;
      trace_index <= '0;
    end else begin
      if (push) begin
        push_index <= next_index(push_index);
      end
      walk_take_index <= walk_take_next;
      walk_index <= walk_next_index;
      coef_index <= coef_next;
      survivor_index <= survivor_next;
      trace_index <= trace_next;
    end
  end

  // Read each cursor's entry into a register in every cycle. A reader
  // uses an entry only many cycles after its block's first beat, so the
  // copy is never older than the entry.
  always_ff @(posedge clk) begin
    walk_size <= entries[walk_take_next].size;
    walk_descriptor <= entries[walk_next_index];
    coef_size <= entries[coef_next].size;
    survivor_size <= entries[survivor_next].size;
    trace_size <= entries[trace_next].size;
    trace_dc_step <= entries[trace_next].dc_step;
    trace_ac_step <= entries[trace_next].ac_step;
  end

  // count blocks at each stage
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      arrived <= '0;
      unwalked <= '0;
      coef_waiting <= '0;
      survivor_waiting <= '0;
    end else begin
      held <= held + count_t'(push) - count_t'(entry_release);
      arrived <= arrived + count_t'(block_arrived) - count_t'(walk_take);
      unwalked <= unwalked + count_t'(push) - count_t'(block_done);
      coef_waiting <= coef_waiting + count_t'(block_done) - count_t'(coef_take);
      survivor_waiting <= survivor_waiting + count_t'(block_done) - count_t'(survivor_take);
    end
  end

  // Count steps not yet walked, one off for each step that the walk
  // sends. Taking a whole block off at its walk start would show a lane
  // that has just begun a 32x32 walk as idle to the distributor.
  assign steps_in = push ? block_steps(push_descriptor.size) : 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_steps <= '0;
    end else begin
      pending_steps <= pending_steps + steps_in - 12'(walk_step);
    end
  end

  assign free = held != count_t'(DEPTH);
  assign empty = held == '0;
  assign walk_idle = unwalked == '0;

  assign walk_ready = arrived != '0;
  assign coef_ready = coef_waiting != '0;
  assign survivor_ready = survivor_waiting != '0;

  // check the distributor's queue rule
  push_while_full : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push & ~free));
  step_not_pending : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(walk_step & (pending_steps == 12'd0)));

endmodule

// rdoq branch-metric pipeline
module rdoq_branch_metric
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::METRIC_MAX;
  import rdoq_pkg::walk_t;
  import rdoq_pkg::branch_t;
#(
  parameter int SURV_ROWS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  walk_t        walk,
  output logic         cost_read,
  output logic         cost_select,
  output logic [7:0]   cost_address,
  input  logic [255:0] cost_data_a,
  input  logic [255:0] cost_data_b,
  output branch_t      branch
);

  // Step k pairs position k (upper, state b) with position k-1 (lower,
  // state a) and is formed when the lower one reaches the p registers. The
  // decision is formed one cycle after position 0, with no lower position.
  // Stages: w, p, f (row address), d (row on the bus), r, m, s, branch.
  // Branch comes 8 cycles after the walk of the lower position (or of
  // position N-1 for a start), and 9 after position 0 for a decision.

  localparam int W = METRIC_BITS;

  typedef struct packed {
    logic [3:0] token_0;
    logic [3:0] token_1;
    logic [3:0] side_0;
    logic [3:0] side_1;
    logic       slot_0;
    logic       slot_1;
    logic       relief_0;
    logic       relief_1;
  } rate_terms_t;

  typedef struct packed {
    logic [9:0] index;
    logic [6:0] ring_base;
    logic       end_ok_0;
    logic       end_ok_1;
    logic       start_max_0;
    logic       start_max_1;
  } step_terms_t;

  typedef struct packed {
    logic step;
    logic decide;
    logic start;
  } flags_t;

  // token of a magnitude: 1 ZERO, 2 to 5 ONE to FOUR, 6 to 11 CAT1 to CAT6
  function automatic logic [3:0] token_of(input logic [14:0] magnitude);
    if (magnitude >= 15'd67) begin
      return 4'd11;
    end else if (magnitude >= 15'd35) begin
      return 4'd10;
    end else if (magnitude >= 15'd19) begin
      return 4'd9;
    end else if (magnitude >= 15'd11) begin
      return 4'd8;
    end else if (magnitude >= 15'd7) begin
      return 4'd7;
    end else if (magnitude >= 15'd5) begin
      return 4'd6;
    end else begin
      return magnitude[3:0] + 4'd1;
    end
  endfunction

  function automatic logic [2:0] class_of(input logic [3:0] token);
    case (token)
      4'd2: return 3'd1;
      4'd3: return 3'd2;
      4'd4, 4'd5: return 3'd3;
      4'd6, 4'd7: return 3'd4;
      4'd8, 4'd9, 4'd10, 4'd11: return 3'd5;
      default: return 3'd0;
    endcase
  endfunction

  // sign and extra bits, counted in 16 units
  function automatic logic [3:0] side_of(input logic [3:0] token);
    case (token)
      4'd2, 4'd3, 4'd4, 4'd5: return 4'd1;
      4'd6: return 4'd2;
      4'd7: return 4'd3;
      4'd8: return 4'd4;
      4'd9: return 4'd5;
      4'd10: return 4'd6;
      4'd11: return 4'd15;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [2:0] band_of(input logic [1:0] size, input logic [9:0] position);
    logic [2:0] band;
    case (position[3:0])
      4'd0: band = 3'd0;
      4'd1, 4'd2: band = 3'd1;
      4'd3, 4'd4, 4'd5: band = 3'd2;
      4'd6, 4'd7, 4'd8, 4'd9: band = 3'd3;
      4'd10, 4'd11, 4'd12: band = 3'd4;
      4'd13, 4'd14: band = (size == 2'd0) ? 3'd5 : 3'd4;
      default: band = 3'd5;
    endcase
    if (position[9:4] != 6'd0) begin
      band = 3'd5;
    end
    return band;
  endfunction

  // first cost row of bands 1 to 5
  function automatic logic [4:0] band_row(input logic [2:0] band);
    case (band)
      3'd1: return 5'd2;
      3'd2: return 5'd7;
      3'd3: return 5'd12;
      3'd4: return 5'd17;
      default: return 5'd22;
    endcase
  endfunction

  // w: walk register
  logic        w_valid;
  logic        w_first;
  logic        w_last;
  logic [9:0]  w_position;
  logic [3:0]  w_code;
  logic [11:0] w_residual;
  logic [15:0] w_level;
  logic [1:0]  w_size;
  logic        w_plane;
  logic        w_reference;
  logic [1:0]  w_context0;
  logic [15:0] w_multiplier;
  logic [10:0] w_dc_step;
  logic [10:0] w_ac_step;
  logic [3:0]  w_shift;
  logic [6:0]  w_ring_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= walk.valid;
    end
  end

  always_ff @(posedge clk) begin
    w_first <= walk.first;
    w_last <= walk.last;
    w_position <= walk.position;
    w_code <= walk.word.context_code;
    w_residual <= walk.word.residual;
    w_level <= walk.word.level;
    w_size <= walk.descriptor.size;
    w_plane <= walk.descriptor.plane;
    w_reference <= walk.descriptor.reference;
    w_context0 <= walk.descriptor.context0;
    w_multiplier <= walk.descriptor.multiplier;
    w_dc_step <= walk.descriptor.dc_step;
    w_ac_step <= walk.descriptor.ac_step;
    w_shift <= walk.descriptor.shift;
    w_ring_base <= walk.survivor_base;
  end

  // p: candidates, tokens and errors of one position
  logic [15:0] level_negated;
  logic [15:0] magnitude_wide;
  logic [14:0] magnitude;
  logic [14:0] magnitude_lower;
  logic [3:0]  token_0;
  logic [3:0]  token_1;
  logic [10:0] step_size;
  logic [12:0] error_1;

  // Read -32768 as -32767.
  assign level_negated = -w_level;
  assign magnitude_wide = w_level[15] ? level_negated : w_level;
  assign magnitude = magnitude_wide[15] ? 15'h7fff : magnitude_wide[14:0];
  assign magnitude_lower = magnitude - 15'(magnitude != 15'd0);

  assign token_0 = token_of(magnitude);
  assign token_1 = token_of(magnitude_lower);

  // error of each candidate
  assign step_size = (w_position == 10'd0) ? w_dc_step : w_ac_step;
  assign error_1 = {w_residual[11], w_residual} + ((magnitude != 15'd0) ? {2'b00, step_size} : 13'd0);

  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic [9:0]  p_position;
  logic [3:0]  p_token_0;
  logic [3:0]  p_token_1;
  logic [2:0]  p_class_0;
  logic [2:0]  p_class_1;
  logic [3:0]  p_side_0;
  logic [3:0]  p_side_1;
  logic        p_zero_0;
  logic        p_zero_1;
  logic [2:0]  p_code;
  logic [11:0] p_error_0;
  logic [12:0] p_error_1;
  logic [1:0]  p_size;
  logic        p_plane;
  logic        p_reference;
  logic [1:0]  p_context0;
  logic [15:0] p_multiplier;
  logic [3:0]  p_shift;
  logic [6:0]  p_ring_base;
  logic        p_tail_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_first <= w_first;
    p_last <= w_last;
    p_position <= w_position;
    p_token_0 <= token_0;
    p_token_1 <= token_1;
    p_class_0 <= class_of(token_0);
    p_class_1 <= class_of(token_1);
    p_side_0 <= side_of(token_0);
    p_side_1 <= side_of(token_1);
    p_zero_0 <= magnitude == 15'd0;
    p_zero_1 <= magnitude <= 15'd1;
    p_code <= (w_code > 4'd5) ? 3'd5 : w_code[2:0];
    p_error_0 <= w_residual;
    p_error_1 <= error_1;
    p_size <= w_size;
    p_plane <= w_plane;
    p_reference <= w_reference;
    p_context0 <= w_context0;
    p_multiplier <= w_multiplier;
    p_shift <= w_shift;
    p_ring_base <= w_ring_base;
  end

  // Track eobok from position N-1 down: every position so far has abs(L) <= 1.
  always_ff @(posedge clk) begin
    if (w_valid) begin
      p_tail_ok <= (magnitude <= 15'd1) & (w_first | p_tail_ok);
    end
  end

  // q: the position before, the upper one of the step
  logic        q_valid;
  logic        q_last;
  logic [9:0]  q_position;
  logic [3:0]  q_token_0;
  logic [3:0]  q_token_1;
  logic [3:0]  q_side_0;
  logic [3:0]  q_side_1;
  logic [2:0]  q_code;
  logic [1:0]  q_size;
  logic        q_plane;
  logic        q_reference;
  logic [1:0]  q_context0;
  logic [15:0] q_multiplier;
  logic [6:0]  q_ring_base;
  logic        q_tail_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_last <= p_last;
    q_position <= p_position;
    q_token_0 <= p_token_0;
    q_token_1 <= p_token_1;
    q_side_0 <= p_side_0;
    q_side_1 <= p_side_1;
    q_code <= p_code;
    q_size <= p_size;
    q_plane <= p_plane;
    q_reference <= p_reference;
    q_context0 <= p_context0;
    q_multiplier <= p_multiplier;
    q_ring_base <= p_ring_base;
    q_tail_ok <= p_tail_ok;
  end

  // f: form the step and address its cost row
  logic [2:0]  context_0;
  logic [2:0]  context_1;
  logic [2:0]  context_base;
  logic [2:0]  band;
  logic [4:0]  row;
  logic [7:0]  group_offset;
  logic        slot_0;
  logic        slot_1;
  rate_terms_t rate_terms;
  step_terms_t step_terms;
  flags_t      flags;

  // contexts of the two lower candidates, one adjacent pair
  assign context_0 = 3'((4'd1 + {1'b0, q_code} + {1'b0, p_class_0}) >> 1);
  assign context_1 = 3'((4'd1 + {1'b0, q_code} + {1'b0, p_class_1}) >> 1);
  assign band = band_of(q_size, q_position);

  // row within the table, position 0 in band 0
  always_comb begin
    if (q_last) begin
      context_base = {2'b00, q_context0 != 2'd0};
      slot_0 = q_context0 == 2'd2;
      slot_1 = q_context0 == 2'd2;
      row = {4'b0000, context_base[0]};
    end else begin
      context_base = (context_1 > 3'd4) ? 3'd4 : context_1;
      slot_0 = context_0 != context_base;
      slot_1 = context_1 != context_base;
      row = band_row(band) + {2'b00, context_base};
    end
  end

  assign group_offset = 8'd27 * {5'b00000, q_size[0], q_plane, q_reference};

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_read <= 1'b0;
    end else begin
      cost_read <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_select <= q_size[1];
    cost_address <= group_offset + {3'b000, row};
  end

  // The decision has no lower position: no continuation relief, and the
  // end of the block is allowed by eobok alone.
  assign rate_terms.token_0 = q_token_0;
  assign rate_terms.token_1 = q_token_1;
  assign rate_terms.side_0 = q_side_0;
  assign rate_terms.side_1 = q_side_1;
  assign rate_terms.slot_0 = slot_0;
  assign rate_terms.slot_1 = slot_1;
  assign rate_terms.relief_0 = ~q_last & p_zero_0;
  assign rate_terms.relief_1 = ~q_last & p_zero_1;

  assign step_terms.index = q_position;
  assign step_terms.ring_base = q_ring_base;
  assign step_terms.end_ok_0 = q_tail_ok & (q_last | ~p_zero_0);
  assign step_terms.end_ok_1 = q_tail_ok & (q_last | ~p_zero_1);
  assign step_terms.start_max_0 = p_zero_0;
  assign step_terms.start_max_1 = p_zero_1;

  assign flags.step = q_valid & ~q_last;
  assign flags.decide = q_valid & q_last;
  assign flags.start = p_valid & p_first;

  rate_terms_t f_rate_terms;
  step_terms_t f_step_terms;
  flags_t      f_flags;
  logic [15:0] f_multiplier;
  logic [11:0] f_error_0;
  logic [12:0] f_error_1;
  logic [3:0]  f_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_flags <= '0;
    end else begin
      f_flags <= flags;
    end
  end

  always_ff @(posedge clk) begin
    f_rate_terms <= rate_terms;
    f_step_terms <= step_terms;
    f_multiplier <= q_multiplier;
    f_error_0 <= p_error_0;
    f_error_1 <= p_error_1;
    f_shift <= p_shift;
  end

  // d: the row is on the SRAM bus
  rate_terms_t d_rate_terms;
  step_terms_t d_step_terms;
  flags_t      d_flags;
  logic        d_select;
  logic [15:0] d_multiplier;
  logic [11:0] d_error_0;
  logic [12:0] d_error_1;
  logic [3:0]  d_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_flags <= '0;
    end else begin
      d_flags <= f_flags;
    end
  end

  always_ff @(posedge clk) begin
    d_rate_terms <= f_rate_terms;
    d_step_terms <= f_step_terms;
    d_select <= cost_select;
    d_multiplier <= f_multiplier;
    d_error_0 <= f_error_0;
    d_error_1 <= f_error_1;
    d_shift <= f_shift;
  end

  // r: capture the row in the cycle after the read
  rate_terms_t  r_rate_terms;
  step_terms_t  r_step_terms;
  flags_t       r_flags;
  logic [255:0] r_row;
  logic [15:0]  r_multiplier;
  logic [11:0]  r_error_0;
  logic [12:0]  r_error_1;
  logic [3:0]   r_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_flags <= '0;
    end else begin
      r_flags <= d_flags;
    end
  end

  always_ff @(posedge clk) begin
    r_rate_terms <= d_rate_terms;
    r_step_terms <= d_step_terms;
    r_row <= d_select ? cost_data_b : cost_data_a;
    r_multiplier <= d_multiplier;
    r_error_0 <= d_error_0;
    r_error_1 <= d_error_1;
    r_shift <= d_shift;
  end

  // select the rates
  logic [11:0][9:0] lower_costs;
  logic [11:0][9:0] upper_costs;
  logic [7:0]       lower_continuation;
  logic [7:0]       upper_continuation;
  logic [10:0]      rate_00;
  logic [10:0]      rate_01;
  logic [10:0]      rate_10;
  logic [10:0]      rate_11;
  logic [9:0]       rate_end_0;
  logic [9:0]       rate_end_1;

  assign lower_costs = r_row[119:0];
  assign upper_costs = r_row[239:120];
  assign lower_continuation = r_row[247:240];
  assign upper_continuation = r_row[255:248];

  rdoq_bm_rate u_rate_0 (
    .lower_costs        (lower_costs),
    .upper_costs        (upper_costs),
    .lower_continuation (lower_continuation),
    .upper_continuation (upper_continuation),
    .slot               (r_rate_terms.slot_0),
    .relief             (r_rate_terms.relief_0),
    .token_0            (r_rate_terms.token_0),
    .token_1            (r_rate_terms.token_1),
    .side_0             (r_rate_terms.side_0),
    .side_1             (r_rate_terms.side_1),
    .rate_0             (rate_00),
    .rate_1             (rate_01),
    .rate_end           (rate_end_0)
  );

  rdoq_bm_rate u_rate_1 (
    .lower_costs        (lower_costs),
    .upper_costs        (upper_costs),
    .lower_continuation (lower_continuation),
    .upper_continuation (upper_continuation),
    .slot               (r_rate_terms.slot_1),
    .relief             (r_rate_terms.relief_1),
    .token_0            (r_rate_terms.token_0),
    .token_1            (r_rate_terms.token_1),
    .side_0             (r_rate_terms.side_0),
    .side_1             (r_rate_terms.side_1),
    .rate_0             (rate_10),
    .rate_1             (rate_11),
    .rate_end           (rate_end_1)
  );

  // m: rates and squared errors
  step_terms_t m_step_terms;
  flags_t      m_flags;
  logic [15:0] m_multiplier;
  logic [10:0] m_rate_00;
  logic [10:0] m_rate_01;
  logic [10:0] m_rate_10;
  logic [10:0] m_rate_11;
  logic [9:0]  m_rate_end_0;
  logic [9:0]  m_rate_end_1;
  logic [22:0] m_square_0;
  logic [22:0] m_square_1;
  logic [3:0]  m_shift;

  // square the errors
  // An error lies in -2048 to 4094, so its size fits 12 bits and its square 24.
  logic [11:0] error_size_0;
  logic [11:0] error_size_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] square_0;
  logic [23:0] square_1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign error_size_0 = r_error_0[11] ? -r_error_0 : r_error_0;
  assign error_size_1 = 12'(r_error_1[12] ? -r_error_1 : r_error_1);
  assign square_0 = 24'(error_size_0) * 24'(error_size_0);
  assign square_1 = 24'(error_size_1) * 24'(error_size_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_flags <= '0;
    end else begin
      m_flags <= r_flags;
    end
  end

  // Bit 1 of a square is always 0, so it is not stored.
  always_ff @(posedge clk) begin
    m_step_terms <= r_step_terms;
    m_multiplier <= r_multiplier;
    m_rate_00 <= rate_00;
    m_rate_01 <= rate_01;
    m_rate_10 <= rate_10;
    m_rate_11 <= rate_11;
    m_rate_end_0 <= rate_end_0;
    m_rate_end_1 <= rate_end_1;
    m_square_0 <= {square_0[23:2], square_0[0]};
    m_square_1 <= {square_1[23:2], square_1[0]};
    m_shift <= r_shift;
  end

  // s: scaled rates and distortions
  logic [24:0] half;
  logic [24:0] rounded_0;
  logic [24:0] rounded_1;
  logic [18:0] scaled_00;
  logic [18:0] scaled_01;
  logic [18:0] scaled_10;
  logic [18:0] scaled_11;
  logic [17:0] scaled_end_0;
  logic [17:0] scaled_end_1;

  // round and shift the distortions by d
  assign half = 25'((25'd1 << m_shift) >> 1);
  assign rounded_0 = {1'b0, m_square_0[22:1], 1'b0, m_square_0[0]} + half;
  assign rounded_1 = {1'b0, m_square_1[22:1], 1'b0, m_square_1[0]} + half;

  // scale the rates: (x * m + 128) >> 8
  assign scaled_00 = 19'((27'(m_rate_00) * 27'(m_multiplier) + 27'd128) >> 8);
  assign scaled_01 = 19'((27'(m_rate_01) * 27'(m_multiplier) + 27'd128) >> 8);
  assign scaled_10 = 19'((27'(m_rate_10) * 27'(m_multiplier) + 27'd128) >> 8);
  assign scaled_11 = 19'((27'(m_rate_11) * 27'(m_multiplier) + 27'd128) >> 8);
  assign scaled_end_0 = 18'((26'(m_rate_end_0) * 26'(m_multiplier) + 26'd128) >> 8);
  assign scaled_end_1 = 18'((26'(m_rate_end_1) * 26'(m_multiplier) + 26'd128) >> 8);

  step_terms_t s_step_terms;
  flags_t      s_flags;
  logic [18:0] s_scaled_00;
  logic [18:0] s_scaled_01;
  logic [18:0] s_scaled_10;
  logic [18:0] s_scaled_11;
  logic [17:0] s_scaled_end_0;
  logic [17:0] s_scaled_end_1;
  logic [23:0] s_distortion_0;
  logic [23:0] s_distortion_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_flags <= '0;
    end else begin
      s_flags <= m_flags;
    end
  end

  always_ff @(posedge clk) begin
    s_step_terms <= m_step_terms;
    s_scaled_00 <= scaled_00;
    s_scaled_01 <= scaled_01;
    s_scaled_10 <= scaled_10;
    s_scaled_11 <= scaled_11;
    s_scaled_end_0 <= scaled_end_0;
    s_scaled_end_1 <= scaled_end_1;
    s_distortion_0 <= 24'(rounded_0 >> m_shift);
    s_distortion_1 <= 24'(rounded_1 >> m_shift);
  end

  // branch: sums of distortion and rate
  logic [W-1:0] zero_sum;
  logic [W:0]   zero_sum_next;
  logic [23:0]  lower_distortion_0;
  logic [23:0]  lower_distortion_1;
  logic [W-2:0] sum_00;
  logic [W-2:0] sum_01;
  logic [W-2:0] sum_10;
  logic [W-2:0] sum_11;
  logic [W:0]   end_sum_0;
  logic [W:0]   end_sum_1;
  logic [W-1:0] end_total_0;
  logic [W-1:0] end_total_1;

  // Accumulate Zsum over the lower positions: it holds Zsum of the upper
  // position of the step in this stage, and takes in the lower one at the
  // edge. Every valid lower position is either a start or part of a step.
  assign zero_sum_next = {1'b0, zero_sum} + {3'b000, s_distortion_1};

  always_ff @(posedge clk) begin
    if (s_flags.start) begin
      zero_sum <= {2'b00, s_distortion_1};
    end else if (s_flags.step) begin
      zero_sum <= zero_sum_next[W] ? METRIC_MAX : zero_sum_next[W-1:0];
    end
  end

  // The decision has no lower distortion.
  assign lower_distortion_0 = s_flags.decide ? 24'd0 : s_distortion_0;
  assign lower_distortion_1 = s_flags.decide ? 24'd0 : s_distortion_1;

  // Distortion is below 2^24 and a scaled rate below 2^19, so these sums
  // fit 25 bits, never reach MAX and need no saturation.
  assign sum_00 = (W-1)'(lower_distortion_0) + (W-1)'(s_scaled_00);
  assign sum_01 = (W-1)'(lower_distortion_0) + (W-1)'(s_scaled_01);
  assign sum_10 = (W-1)'(lower_distortion_1) + (W-1)'(s_scaled_10);
  assign sum_11 = (W-1)'(lower_distortion_1) + (W-1)'(s_scaled_11);

  // end of block after the lower position, saturated once Zsum is added
  assign end_sum_0 = (W+1)'(lower_distortion_0) + (W+1)'(s_scaled_end_0) + {1'b0, zero_sum};
  assign end_sum_1 = (W+1)'(lower_distortion_1) + (W+1)'(s_scaled_end_1) + {1'b0, zero_sum};
  assign end_total_0 = end_sum_0[W] ? METRIC_MAX : end_sum_0[W-1:0];
  assign end_total_1 = end_sum_1[W] ? METRIC_MAX : end_sum_1[W-1:0];

  logic         out_step;
  logic         out_decide;
  logic         out_start;
  logic [W-2:0] out_branch_00;
  logic [W-2:0] out_branch_01;
  logic [W-2:0] out_branch_10;
  logic [W-2:0] out_branch_11;
  logic [W-1:0] out_end_0;
  logic [W-1:0] out_end_1;
  logic [W-2:0] out_start_0;
  logic [W-2:0] out_start_1;
  logic [9:0]   out_index;
  logic [6:0]   out_ring_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_step <= 1'b0;
      out_decide <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_step <= s_flags.step;
      out_decide <= s_flags.decide;
      out_start <= s_flags.start;
    end
  end

  always_ff @(posedge clk) begin
    out_branch_00 <= sum_00;
    out_branch_01 <= sum_01;
    out_branch_10 <= sum_10;
    out_branch_11 <= sum_11;
    out_end_0 <= s_step_terms.end_ok_0 ? end_total_0 : METRIC_MAX;
    out_end_1 <= s_step_terms.end_ok_1 ? end_total_1 : METRIC_MAX;
    out_start_0 <= s_step_terms.start_max_0 ? METRIC_MAX[W-2:0] : (W-1)'(s_distortion_0);
    out_start_1 <= s_step_terms.start_max_1 ? METRIC_MAX[W-2:0] : (W-1)'(s_distortion_1);
    out_index <= s_step_terms.index;
    out_ring_base <= s_step_terms.ring_base;
  end

  assign branch.step = out_step;
  assign branch.decide = out_decide;
  assign branch.start = out_start;
  assign branch.branch_00 = {1'b0, out_branch_00};
  assign branch.branch_01 = {1'b0, out_branch_01};
  assign branch.branch_10 = {1'b0, out_branch_10};
  assign branch.branch_11 = {1'b0, out_branch_11};
  assign branch.end_0 = out_end_0;
  assign branch.end_1 = out_end_1;
  // A start is MAX or a distortion below 2^24, so its top two bits are equal.
  assign branch.start_0 = {out_start_0[W-2], out_start_0};
  assign branch.start_1 = {out_start_1[W-2], out_start_1};
  assign branch.step_index = out_index;
  assign branch.survivor_base = out_ring_base;

  // walk contract
  ring_base_in_ring : assert property (@(posedge clk) disable iff (rst !== 1'b0) walk.valid |-> int'(walk.survivor_base) < SURV_ROWS);
  no_gap_in_block : assert property (@(posedge clk) disable iff (rst !== 1'b0) q_valid & ~q_last |-> p_valid);

endmodule

// Cost generator
module rdoq_cost_generator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         apb_reset,
  input  logic         window_start,

  // PROB words from the core registers
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  output logic         word_done,
  output logic [10:0]  position,

  // cost rows to every lane
  output logic         cost_write,
  output logic         cost_select,
  output logic [7:0]   cost_address,
  output logic [255:0] cost_data
);

  // LOG[p] = round(16 * log2(256 / p)) in 1/16 bit
  localparam logic [7:0] LOG [256] = '{
    8'd128, 8'd128, 8'd112, 8'd103, 8'd96, 8'd91, 8'd87, 8'd83, 8'd80, 8'd77, 8'd75, 8'd73, 8'd71, 8'd69, 8'd67, 8'd65,
    8'd64, 8'd63, 8'd61, 8'd60, 8'd59, 8'd58, 8'd57, 8'd56, 8'd55, 8'd54, 8'd53, 8'd52, 8'd51, 8'd50, 8'd49, 8'd49,
    8'd48, 8'd47, 8'd47, 8'd46, 8'd45, 8'd45, 8'd44, 8'd43, 8'd43, 8'd42, 8'd42, 8'd41, 8'd41, 8'd40, 8'd40, 8'd39,
    8'd39, 8'd38, 8'd38, 8'd37, 8'd37, 8'd36, 8'd36, 8'd35, 8'd35, 8'd35, 8'd34, 8'd34, 8'd33, 8'd33, 8'd33, 8'd32,
    8'd32, 8'd32, 8'd31, 8'd31, 8'd31, 8'd30, 8'd30, 8'd30, 8'd29, 8'd29, 8'd29, 8'd28, 8'd28, 8'd28, 8'd27, 8'd27,
    8'd27, 8'd27, 8'd26, 8'd26, 8'd26, 8'd25, 8'd25, 8'd25, 8'd25, 8'd24, 8'd24, 8'd24, 8'd24, 8'd23, 8'd23, 8'd23,
    8'd23, 8'd22, 8'd22, 8'd22, 8'd22, 8'd21, 8'd21, 8'd21, 8'd21, 8'd21, 8'd20, 8'd20, 8'd20, 8'd20, 8'd19, 8'd19,
    8'd19, 8'd19, 8'd19, 8'd18, 8'd18, 8'd18, 8'd18, 8'd18, 8'd17, 8'd17, 8'd17, 8'd17, 8'd17, 8'd17, 8'd16, 8'd16,
    8'd16, 8'd16, 8'd16, 8'd15, 8'd15, 8'd15, 8'd15, 8'd15, 8'd15, 8'd14, 8'd14, 8'd14, 8'd14, 8'd14, 8'd14, 8'd13,
    8'd13, 8'd13, 8'd13, 8'd13, 8'd13, 8'd12, 8'd12, 8'd12, 8'd12, 8'd12, 8'd12, 8'd12, 8'd11, 8'd11, 8'd11, 8'd11,
    8'd11, 8'd11, 8'd11, 8'd10, 8'd10, 8'd10, 8'd10, 8'd10, 8'd10, 8'd10, 8'd9, 8'd9, 8'd9, 8'd9, 8'd9, 8'd9,
    8'd9, 8'd9, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd7, 8'd7, 8'd7, 8'd7, 8'd7, 8'd7, 8'd7,
    8'd7, 8'd7, 8'd6, 8'd6, 8'd6, 8'd6, 8'd6, 8'd6, 8'd6, 8'd6, 8'd5, 8'd5, 8'd5, 8'd5, 8'd5, 8'd5,
    8'd5, 8'd5, 8'd5, 8'd4, 8'd4, 8'd4, 8'd4, 8'd4, 8'd4, 8'd4, 8'd4, 8'd4, 8'd3, 8'd3, 8'd3, 8'd3,
    8'd3, 8'd3, 8'd3, 8'd3, 8'd3, 8'd3, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2,
    8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0
  };

  // Tokens under the 0 branch and the 1 branch of each tree node
  function automatic logic [11:0] branch_tokens(input logic [3:0] node, input logic branch);
    case ({node, branch})
      {4'd0, 1'b0}: branch_tokens = 12'h001;
      {4'd0, 1'b1}: branch_tokens = 12'hFFE;
      {4'd1, 1'b0}: branch_tokens = 12'h002;
      {4'd1, 1'b1}: branch_tokens = 12'hFFC;
      {4'd2, 1'b0}: branch_tokens = 12'h004;
      {4'd2, 1'b1}: branch_tokens = 12'hFF8;
      {4'd3, 1'b0}: branch_tokens = 12'h038;
      {4'd3, 1'b1}: branch_tokens = 12'hFC0;
      {4'd4, 1'b0}: branch_tokens = 12'h008;
      {4'd4, 1'b1}: branch_tokens = 12'h030;
      {4'd5, 1'b0}: branch_tokens = 12'h010;
      {4'd5, 1'b1}: branch_tokens = 12'h020;
      {4'd6, 1'b0}: branch_tokens = 12'h0C0;
      {4'd6, 1'b1}: branch_tokens = 12'hF00;
      {4'd7, 1'b0}: branch_tokens = 12'h040;
      {4'd7, 1'b1}: branch_tokens = 12'h080;
      {4'd8, 1'b0}: branch_tokens = 12'h300;
      {4'd8, 1'b1}: branch_tokens = 12'hC00;
      {4'd9, 1'b0}: branch_tokens = 12'h100;
      {4'd9, 1'b1}: branch_tokens = 12'h200;
      {4'd10, 1'b0}: branch_tokens = 12'h400;
      default: branch_tokens = 12'h800;
    endcase
  endfunction

  localparam logic [7:0] LAST_ROW = 8'd215;

  typedef enum logic [2:0] {
    IDLE,
    CONVERT,
    DRAIN,
    WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic        clear;
  logic [1:0]  phase;
  logic [2:0]  context_index;
  logic [2:0]  band;
  logic        last_context;
  logic [2:0]  step;
  logic        last_step;
  logic [7:0]  probability;
  logic        lookup_valid;
  logic [7:0]  lookup_index;
  logic [3:0]  lookup_node;
  logic        lookup_branch;
  logic        log_valid;
  logic [3:0]  log_node;
  logic        log_branch;
  logic [7:0]  log_value;
  logic [11:0] tokens;
  logic [9:0]  cost_current [12];
  logic [9:0]  cost_previous [12];
  logic [7:0]  continuation_current;
  logic [7:0]  continuation_previous;
  logic        row_start;
  logic        continuation_clk;
  logic        previous_clk;

  assign clear = rst || apb_reset || window_start;

  // Pick the probability of this step and its branch
  assign last_step = step == (phase == 2'd2 ? 3'd5 : 3'd7);
  assign probability = word_data[8 * step[2:1] +: 8] == 8'd0 ? 8'd1 : word_data[8 * step[2:1] +: 8];

  // Word sequencer
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      step <= 3'd0;
      lookup_valid <= 1'b0;
      log_valid <= 1'b0;
      word_done <= 1'b0;
    end else begin
      lookup_valid <= state == CONVERT;
      log_valid <= lookup_valid;
      word_done <= 1'b0;
      case (state)
        IDLE: begin
          step <= 3'd0;
          if (word_valid)
            state <= CONVERT;
        end
        CONVERT: begin
          step <= step + 3'd1;
          if (last_step)
            state <= DRAIN;
        end
        DRAIN: begin
          if (!lookup_valid && !log_valid) begin
            if (phase == 2'd2 && context_index != 3'd0)
              state <= WRITE;
            else
              state <= FINISH;
          end
        end
        WRITE: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
          word_done <= 1'b1;
        end
      endcase
    end
  end

  // Look up one branch cost a cycle
  // The banks below load only while a word of the table update is
  // converted, so each has a clock gate of its own with its load condition
  // as the enable. Shift opens every gate.
  logic lookup_clk;
  logic log_clk;

  rdoq_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(state == CONVERT),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_index <= step[0] ? 8'd0 - probability : probability;
    lookup_node <= {phase, step[2:1]};
    lookup_branch <= step[0];
  end

  rdoq_clock_gate u_log_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_value <= LOG[lookup_index];
    log_node <= lookup_node;
    log_branch <= lookup_branch;
  end

  assign tokens = branch_tokens(log_node, log_branch);

  // Add each branch cost to the tokens below it
  assign row_start = state == IDLE && word_valid && phase == 2'd0;

  for (genvar token = 0; token < 12; token++) begin : g_token
    logic       token_clk;
    logic [9:0] cost_q;

    rdoq_clock_gate u_clock_gate (
      .clk(clk),
      .enable(row_start || (log_valid && tokens[token])),
      .test_enable(scan_en),
      .gated_clk(token_clk)
    );

    always_ff @(posedge token_clk) begin
      cost_q <= row_start ? 10'd0 : cost_q + {2'd0, log_value};
    end

    assign cost_current[token] = cost_q;

    gate_follows_clock : assert final (!(token_clk === 1'b1 && clk === 1'b0));
  end

  rdoq_clock_gate u_continuation_gate (
    .clk(clk),
    .enable(log_valid && log_node == 4'd0 && log_branch),
    .test_enable(scan_en),
    .gated_clk(continuation_clk)
  );

  always_ff @(posedge continuation_clk) begin
    continuation_current <= log_value;
  end

  // Keep this context for the row of the next one
  rdoq_clock_gate u_previous_gate (
    .clk(clk),
    .enable(state == FINISH && phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    cost_previous <= cost_current;
    continuation_previous <= continuation_current;
  end

  // A gated clock is high only while its clock is high.
  gates_follow_clock : assert final (!((|{lookup_clk, log_clk, continuation_clk, previous_clk}) === 1'b1 && clk === 1'b0));

  // Count words, contexts, bands and rows
  assign last_context = context_index == (band == 3'd0 ? 3'd2 : 3'd5);

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 2'd0;
      context_index <= 3'd0;
      band <= 3'd0;
      position <= 11'd0;
      cost_address <= 8'd0;
      cost_select <= 1'b0;
    end else begin
      if (state == WRITE) begin
        cost_address <= cost_address == LAST_ROW ? 8'd0 : cost_address + 8'd1;
        if (cost_address == LAST_ROW)
          cost_select <= ~cost_select;
      end
      if (state == FINISH) begin
        position <= position + 11'd1;
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
          context_index <= last_context ? 3'd0 : context_index + 3'd1;
          if (last_context)
            band <= band == 3'd5 ? 3'd0 : band + 3'd1;
        end
      end
    end
  end

  assign cost_write = state == WRITE;

  // Row: lower context in slot 0, this context in slot 1
  always_comb begin
    for (int token = 0; token < 12; token++) begin
      cost_data[10 * token +: 10] = cost_previous[token];
      cost_data[120 + 10 * token +: 10] = cost_current[token];
    end
    cost_data[247:240] = continuation_previous;
    cost_data[255:248] = continuation_current;
  end

endmodule

// Input distributor
module rdoq_distributor
  import rdoq_pkg::*;
#(
  parameter int LANES = 2,
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1
) (
  input  logic                       clk,
  input  logic                       rst,

  // coefficient bus
  input  logic                       coef_valid,
  output logic                       coef_ready,
  input  logic [127:0]               coef_data,

  // beats to the lanes
  output logic [LANES-1:0]           beat_valid,
  output logic [63:0]                beat_words,
  output logic                       beat_first,
  output descriptor_t                beat_descriptor,

  // lane state
  input  logic [LANES-1:0][8:0]      ring_free_rows,
  input  logic [LANES-1:0]           desc_free,
  input  logic [LANES-1:0][11:0]     pending_steps,
  input  logic [LANES-1:0]           walk_idle,

  // block order to the merger
  output logic                       order_push,
  output logic [LANE_BITS-1:0]       order_lane,
  input  logic                       order_free,

  // table update
  output logic                       window_open,
  output logic                       window_pending,
  output logic                       window_start,
  input  logic                       close,

  // error events
  output logic                       frame_error,
  output logic                       code_error,

  // no beat held and no block being sent
  output logic                       idle
);

  // descriptor bits within a beat
  localparam int SIZE = 64;
  localparam int START = 68;
  localparam int FRAME = 69;

  // Give the lanes time to report the last beats sent before their walk_idle is read.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_PENDING,
    FRAME_WINDOW
  } frame_state_t;

  logic                  ready;
  logic                  accept;
  logic [8:0]            input_remaining;
  logic                  stray;
  logic                  misplaced;
  logic                  keep;
  logic                  hold;
  logic                  hold_next;
  logic                  head_valid;
  logic                  head_valid_next;
  logic [127:0]          head_data;
  logic                  spare_valid;
  logic                  spare_valid_next;
  logic [127:0]          spare_data;
  logic                  pop;

  logic [8:0]            output_remaining;
  logic                  expect_first;
  logic                  head_start;
  logic                  head_frame;
  logic [1:0]            head_size;
  logic                  pad;
  logic                  send_next;
  logic                  send_first;
  logic                  emit;
  logic [LANE_BITS-1:0]  target_lane;

  logic [LANES-1:0]      row_free;
  logic [LANES-1:0]      queue_free;
  logic                  row_start;
  logic                  output_row_free;
  logic                  row_allowed;
  logic [LANES-1:0][LANES-1:0] fewer_steps;
  logic [LANES-1:0]      eligible;
  logic [LANES-1:0]      preferred;
  logic [LANE_BITS-1:0]  chosen_lane;

  frame_state_t          frame_state;
  logic [2:0]            settle;
  logic                  frame_granted;

  logic [63:0]           raw_descriptor;
  descriptor_t           descriptor;
  logic                  unused_code;
  logic [10:0]           steps;
  logic [3:0]            step_width;

  // Beats left after a block's first beat: N/2 - 1
  function automatic logic [8:0] remaining_beats(input logic [1:0] size);
    case (size)
      2'd0: remaining_beats = 9'd7;
      2'd1: remaining_beats = 9'd31;
      2'd2: remaining_beats = 9'd127;
      default: remaining_beats = 9'd511;
    endcase
  endfunction

  // Frame the beats as they arrive
  assign accept = coef_valid && coef_ready;
  assign stray = accept && !coef_data[START] && input_remaining == 9'd0;
  assign misplaced = accept && coef_data[START] && input_remaining != 9'd0;
  assign keep = accept && !stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_remaining <= 9'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= stray || misplaced;
      if (accept && coef_data[START])
        input_remaining <= remaining_beats(coef_data[SIZE +: 2]);
      else if (accept && input_remaining != 9'd0)
        input_remaining <= input_remaining - 9'd1;
    end
  end

  // Two-entry input buffer
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || keep;
      spare_valid_next = spare_valid && keep;
    end else if (!head_valid) begin
      head_valid_next = keep;
    end else if (keep) begin
      spare_valid_next = 1'b1;
    end
  end

  // Stop taking beats behind a misplaced start or a frame start until that beat is sent
  assign hold_next = (keep && coef_data[START] && (misplaced || coef_data[FRAME])) || (hold && !(pop && !spare_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      hold <= 1'b0;
      ready <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      hold <= hold_next;
      ready <= !(head_valid_next && spare_valid_next) && !hold_next;
    end
  end

  // Load the free entries whether or not a beat arrives, to keep coef_valid off their enables
  always_ff @(posedge clk) begin
    if (pop && spare_valid)
      head_data <= spare_data;
    else if (pop || !head_valid)
      head_data <= coef_data;
    if (pop || !spare_valid)
      spare_data <= coef_data;
  end

  // Drop ready in the first cycle of reset
  assign coef_ready = ready && !rst;

  // Lane status, one cycle old. A lane's row starts are at least four cycles apart,
  // so its free-row count has taken the last one by the time the next is decided.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_free[lane] <= ring_free_rows[lane] != 9'd0;
      queue_free[lane] <= desc_free[lane];
      for (int other = 0; other < LANES; other++)
        fewer_steps[lane][other] <= pending_steps[lane] < pending_steps[other];
    end
  end

  // Choose the lane with the fewest pending steps, the lowest number on a tie
  assign raw_descriptor = head_data[127:64];
  assign head_size = raw_descriptor[1:0];
  assign head_start = raw_descriptor[4];
  assign head_frame = raw_descriptor[5];

  always_comb begin
    chosen_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = row_free[lane] && queue_free[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      preferred[lane] = eligible[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && eligible[other] && !fewer_steps[lane][other])
          preferred[lane] = 1'b0;
        if (other > lane && eligible[other] && fewer_steps[other][lane])
          preferred[lane] = 1'b0;
      end
      if (preferred[lane])
        chosen_lane = LANE_BITS'(lane);
    end
  end

  // Pad, pass on, or start a block; each row of four beats waits for a free ring row
  assign row_start = output_remaining[1:0] == 2'd0;

  always_comb begin
    output_row_free = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (order_lane == LANE_BITS'(lane))
        output_row_free = row_free[lane];
    end
  end

  assign row_allowed = !row_start || output_row_free;
  assign pad = head_valid && !expect_first && head_start && row_allowed;
  assign send_next = head_valid && !expect_first && !head_start && row_allowed;
  assign send_first = head_valid && expect_first && (!head_frame || frame_granted) && |preferred && order_free;
  assign pop = send_next || send_first;
  assign emit = pad || pop;
  assign target_lane = send_first ? chosen_lane : order_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_remaining <= 9'd0;
      expect_first <= 1'b1;
      beat_valid <= '0;
      order_push <= 1'b0;
      code_error <= 1'b0;
    end else begin
      beat_valid <= emit ? LANES'(1) << target_lane : '0;
      order_push <= send_first;
      code_error <= send_first && unused_code;
      if (send_first) begin
        output_remaining <= remaining_beats(head_size);
        expect_first <= 1'b0;
      end else if (pad || send_next) begin
        output_remaining <= output_remaining - 9'd1;
        expect_first <= output_remaining == 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_words <= pad ? 64'd0 : head_data[63:0];
      beat_first <= send_first;
    end
    if (send_first) begin
      order_lane <= chosen_lane;
      beat_descriptor <= descriptor;
    end
  end

  // Replace unused codes in the first beat's descriptor
  assign unused_code = raw_descriptor[7:6] == 2'd3 || raw_descriptor[34:24] == 11'd0 || raw_descriptor[45:35] == 11'd0 || raw_descriptor[63:46] != 18'd0;

  always_comb begin
    descriptor.size = raw_descriptor[1:0];
    descriptor.plane = raw_descriptor[2];
    descriptor.reference = raw_descriptor[3];
    descriptor.context0 = raw_descriptor[7:6] == 2'd3 ? 2'd2 : raw_descriptor[7:6];
    descriptor.multiplier = raw_descriptor[23:8];
    descriptor.dc_step = raw_descriptor[34:24] == 11'd0 ? 11'd1 : raw_descriptor[34:24];
    descriptor.ac_step = raw_descriptor[45:35] == 11'd0 ? 11'd1 : raw_descriptor[45:35];
    descriptor.shift = 4'd0;

    // Shift d = max(0, 2w - 12) with w the bit length of the larger step
    steps = descriptor.dc_step | descriptor.ac_step;
    step_width = 4'd1;
    for (int bit_index = 1; bit_index < 11; bit_index++) begin
      if (steps[bit_index])
        step_width = 4'(bit_index + 1);
    end
    if (step_width >= 4'd7)
      descriptor.shift = 4'(2 * step_width - 4'd12);
  end

  // Frame start: drain the walks and open the update window
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= FRAME_IDLE;
      settle <= 3'd0;
      frame_granted <= 1'b0;
      window_start <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (send_first)
        frame_granted <= 1'b0;
      case (frame_state)
        FRAME_IDLE: begin
          settle <= 3'd0;
          if (head_valid && expect_first && head_frame && !frame_granted)
            frame_state <= FRAME_PENDING;
        end
        FRAME_PENDING: begin
          if (settle != SETTLE_CYCLES)
            settle <= settle + 3'd1;
          else if (&walk_idle) begin
            frame_state <= FRAME_WINDOW;
            window_start <= 1'b1;
          end
        end
        default: begin
          if (close) begin
            frame_state <= FRAME_IDLE;
            frame_granted <= 1'b1;
          end
        end
      endcase
    end
  end

  // A block is held from its first beat until its last beat, or pad, has gone to a lane
  assign idle = !head_valid && !spare_valid && expect_first;

  // The spare entry fills only behind a full head
  spare_behind_head : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spare_valid |-> head_valid);

  assign window_pending = frame_state == FRAME_PENDING;
  assign window_open = frame_state == FRAME_WINDOW;

endmodule

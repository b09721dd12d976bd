// Output merger
module rdoq_merger #(
  parameter int LANES = 2,
  parameter int ORDER_DEPTH = 128,
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1
) (
  input  logic                  clk,
  input  logic                  rst,

  // block order from the distributor
  input  logic                  order_push,
  input  logic [LANE_BITS-1:0]  order_lane,
  output logic                  order_free,

  // results from the lanes
  input  logic [LANES-1:0]      result_valid,
  input  logic [LANES-1:0][95:0] result_data,
  input  logic [LANES-1:0]      result_last,
  output logic [LANES-1:0]      result_ready,

  // result bus
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [95:0]           res_data,

  // no result beat in the output buffer
  output logic                  idle
);

  logic                 next_valid;
  logic [LANE_BITS-1:0] next_lane;
  logic                 order_full;
  logic                 current_valid;
  logic [LANES-1:0]     current_lane;
  logic [95:0]          current_data;
  logic                 take;
  logic                 block_done;
  logic                 load;
  logic                 pop;
  logic                 buffer_ready;
  logic                 buffer_valid;

  rdoq_fifo #(
    .WIDTH(LANE_BITS),
    .DEPTH(ORDER_DEPTH)
  ) u_order (
    .clk(clk),
    .rst(rst),
    .push(order_push),
    .push_data(order_lane),
    .pop(pop),
    .head_valid(next_valid),
    .head_data(next_lane),
    .full(order_full)
  );

  assign order_free = !order_full;

  // The current block's lane is a register and the FIFO head is the next block's,
  // so the last beat of one block and the first of the next go in consecutive cycles.
  assign take = current_valid && |(result_valid & current_lane) && buffer_ready;
  assign block_done = take && |(result_last & current_lane);
  assign load = next_valid && (!current_valid || block_done) && !pop;

  // Pop the FIFO in the cycle after its head is loaded, to keep the take off the
  // FIFO counters. A block has at least eight beats, so holding off a load in
  // that cycle never costs a beat.
  always_ff @(posedge clk) begin
    if (rst)
      pop <= 1'b0;
    else
      pop <= load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (block_done) begin
      current_valid <= 1'b0;
    end
  end

  // Keep the current lane one-hot
  always_ff @(posedge clk) begin
    if (load)
      current_lane <= LANES'(1) << next_lane;
  end

  always_comb begin
    current_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      result_ready[lane] = current_valid && current_lane[lane] && buffer_ready;
      if (current_lane[lane])
        current_data = current_data | result_data[lane];
    end
  end

  rdoq_skid_buffer #(
    .WIDTH(96)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .in_valid(take),
    .in_ready(buffer_ready),
    .in_data(current_data),
    .out_valid(buffer_valid),
    .out_ready(res_ready),
    .out_data(res_data)
  );

  // Drop valid in the first cycle of reset
  assign res_valid = buffer_valid && !rst;

  assign idle = !buffer_valid;

endmodule

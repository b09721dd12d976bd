// rdoq top
module rdoq
  import rdoq_pkg::*;
#(
  parameter int LANES = 2,
  parameter int DESC_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // coefficient bus
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] coef_data,

  // result bus
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, stitched in the layout
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // One lane keeps a 128-row ring, since survivor rows are addressed in 7 bits.
  localparam int SURV_ROWS = (LANES == 1) ? 128 : 256 / LANES;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  // synchronized resets, active high
  logic rst;
  logic core_reset_pclk;
  logic apb_reset_clk;
  logic apb_reset_pclk;

  // APB crossing
  logic        request_toggle;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // table update
  logic        window_open;
  logic        window_pending;
  logic        window_start;
  logic        close;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_done;
  logic [10:0] position;
  logic        cost_write;
  logic        cost_select;
  logic [7:0]  cost_address;
  logic [255:0] cost_data;
  logic        frame_error;
  logic        code_error;

  // distributor to lanes and merger
  logic [LANES-1:0]       beat_valid;
  logic [63:0]            beat_words;
  logic                   beat_first;
  descriptor_t            beat_descriptor;
  logic                   order_push;
  logic [LANE_BITS-1:0]   order_lane;
  logic                   order_free;

  // lane state
  logic [LANES-1:0][8:0]  ring_free_rows;
  logic [LANES-1:0]       desc_free;
  logic [LANES-1:0][11:0] pending_steps;
  logic [LANES-1:0]       walk_idle;
  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       lane_clk;

  // survivor streams
  logic [LANES-1:0]       survivor_write_valid;
  logic [LANES-1:0][6:0]  survivor_write_row;
  logic [LANES-1:0][63:0] survivor_write_data;
  logic [LANES-1:0]       survivor_write_ready;
  logic [LANES-1:0]       survivor_read_valid;
  logic [LANES-1:0][6:0]  survivor_read_row;
  logic [LANES-1:0]       survivor_read_ready;
  logic [LANES-1:0]       survivor_read_data_valid;
  logic [63:0]            survivor_read_data;

  // results
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][95:0] result_data;
  logic [LANES-1:0]       result_last;
  logic [LANES-1:0]       result_ready;

  // idle status
  logic                   distributor_idle;
  logic                   merger_idle;
  logic                   block_idle;

  assign scan_out = 8'd0;

  // Synchronize each reset into each clock
  rdoq_reset_sync u_core_reset_clk (
    .clk(clk),
    .reset_n(rst_n),
    .reset(rst)
  );

  rdoq_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .reset_n(rst_n),
    .reset(core_reset_pclk)
  );

  rdoq_reset_sync u_apb_reset_clk (
    .clk(clk),
    .reset_n(presetn),
    .reset(apb_reset_clk)
  );

  rdoq_reset_sync u_apb_reset_pclk (
    .clk(pclk),
    .reset_n(presetn),
    .reset(apb_reset_pclk)
  );

  // APB side of the crossing
  rdoq_apb_slave u_apb_slave (
    .pclk(pclk),
    .apb_reset(apb_reset_pclk),
    .core_reset(core_reset_pclk),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Core side of the crossing
  rdoq_core_registers #(
    .LANES(LANES)
  ) u_core_registers (
    .clk(clk),
    .rst(rst),
    .apb_reset(apb_reset_clk),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data(response_data),
    .response_error(response_error),
    .window_open(window_open),
    .window_pending(window_pending),
    .lane_busy(busy),
    .block_idle(block_idle),
    .position(position),
    .frame_error(frame_error),
    .code_error(code_error),
    .close(close),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_done(word_done)
  );

  rdoq_cost_generator u_cost_generator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .apb_reset(apb_reset_clk),
    .window_start(window_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_done(word_done),
    .position(position),
    .cost_write(cost_write),
    .cost_select(cost_select),
    .cost_address(cost_address),
    .cost_data(cost_data)
  );

  rdoq_distributor #(
    .LANES(LANES)
  ) u_distributor (
    .clk(clk),
    .rst(rst),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .beat_valid(beat_valid),
    .beat_words(beat_words),
    .beat_first(beat_first),
    .beat_descriptor(beat_descriptor),
    .ring_free_rows(ring_free_rows),
    .desc_free(desc_free),
    .pending_steps(pending_steps),
    .walk_idle(walk_idle),
    .order_push(order_push),
    .order_lane(order_lane),
    .order_free(order_free),
    .window_open(window_open),
    .window_pending(window_pending),
    .window_start(window_start),
    .close(close),
    .frame_error(frame_error),
    .code_error(code_error),
    .idle(distributor_idle)
  );

  // Lanes, each behind its own clock gate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_enable;

    assign lane_enable = busy[lane] || beat_valid[lane] || rst || window_open;

    rdoq_clock_gate u_clock_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk[lane])
    );

    // Every handover into the lane must find its clock running, or the
    // lane would miss a cost row, a survivor row or a result pop.
    lane_clock_open : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (cost_write || survivor_read_data_valid[lane]
       || (survivor_write_valid[lane] && survivor_write_ready[lane])
       || (survivor_read_valid[lane] && survivor_read_ready[lane])
       || (result_valid[lane] && result_ready[lane])) |-> lane_enable);

    rdoq_lane #(
      .SURV_ROWS(SURV_ROWS),
      .DESC_DEPTH(DESC_DEPTH)
    ) u_lane (
      .clk(lane_clk[lane]),
      .rst(rst),
      .scan_en(scan_en),
      .beat_valid(beat_valid[lane]),
      .beat_words(beat_words),
      .beat_first(beat_first),
      .beat_descriptor(beat_descriptor),
      .ring_free_rows(ring_free_rows[lane]),
      .desc_free(desc_free[lane]),
      .pending_steps(pending_steps[lane]),
      .walk_idle(walk_idle[lane]),
      .busy(busy[lane]),
      .cost_write(cost_write),
      .cost_select(cost_select),
      .cost_address(cost_address),
      .cost_data(cost_data),
      .survivor_write_valid(survivor_write_valid[lane]),
      .survivor_write_row(survivor_write_row[lane]),
      .survivor_write_data(survivor_write_data[lane]),
      .survivor_write_ready(survivor_write_ready[lane]),
      .survivor_read_valid(survivor_read_valid[lane]),
      .survivor_read_row(survivor_read_row[lane]),
      .survivor_read_ready(survivor_read_ready[lane]),
      .survivor_read_data_valid(survivor_read_data_valid[lane]),
      .survivor_read_data(survivor_read_data),
      .result_valid(result_valid[lane]),
      .result_data(result_data[lane]),
      .result_last(result_last[lane]),
      .result_ready(result_ready[lane])
    );
  end

  rdoq_survivor_memory #(
    .LANES(LANES),
    .SURV_ROWS(SURV_ROWS)
  ) u_survivor_memory (
    .clk(clk),
    .rst(rst),
    .write_valid(survivor_write_valid),
    .write_row(survivor_write_row),
    .write_data(survivor_write_data),
    .write_ready(survivor_write_ready),
    .read_valid(survivor_read_valid),
    .read_row(survivor_read_row),
    .read_ready(survivor_read_ready),
    .read_data_valid(survivor_read_data_valid),
    .read_data(survivor_read_data)
  );

  rdoq_merger #(
    .LANES(LANES),
    .ORDER_DEPTH(LANES * DESC_DEPTH)
  ) u_merger (
    .clk(clk),
    .rst(rst),
    .order_push(order_push),
    .order_lane(order_lane),
    .order_free(order_free),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_ready(result_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .idle(merger_idle)
  );

  // The lanes' busy bits cover a block from its first beat in the lane to its last result beat
  // taken by the merger, and the merger's buffer the beats after that.
  assign block_idle = distributor_idle && merger_idle && !(|busy);

  // A beat on its way to a lane belongs to a block, so the block is not idle
  idle_covers_beats : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    block_idle |-> !(|beat_valid));

endmodule

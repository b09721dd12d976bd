// rdoq trellis
module rdoq_trellis
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::branch_t;
#(
  parameter int SURV_ROWS = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  branch_t     branch,
  output logic        survivor_write_valid,
  output logic [6:0]  survivor_write_row,
  output logic [63:0] survivor_write_data,
  input  logic        survivor_write_ready,
  output logic        block_done
);

  localparam int FIFO_DEPTH = 2;

  logic [METRIC_BITS-1:0] path_metric_0;
  logic [METRIC_BITS-1:0] path_metric_1;
  logic [METRIC_BITS-1:0] metric_next_0;
  logic [METRIC_BITS-1:0] metric_next_1;
  logic [1:0]             option_0;
  logic [1:0]             option_1;
  logic [3:0]             nibble;
  logic                   advance;
  logic [7:0]             row_sum;
  logic [6:0]             row_wrapped;
  logic [63:0]            survivor_row;
  logic                   row_done;
  logic                   row_last;
  logic [6:0]             row_address;
  logic [6:0]             fifo_row [FIFO_DEPTH];
  logic [63:0]            fifo_data [FIFO_DEPTH];
  logic                   fifo_last [FIFO_DEPTH];
  logic                   fifo_write_index;
  logic                   fifo_read_index;
  logic [1:0]             fifo_count;
  logic                   fifo_full;
  logic                   pop;

  // add, compare and select for each state
  rdoq_trellis_acs u_acs_0 (
    .metric_0    (path_metric_0),
    .metric_1    (path_metric_1),
    .branch_0    (branch.branch_00),
    .branch_1    (branch.branch_01),
    .end_metric  (branch.end_0),
    .option      (option_0),
    .metric_next (metric_next_0)
  );

  rdoq_trellis_acs u_acs_1 (
    .metric_0    (path_metric_0),
    .metric_1    (path_metric_1),
    .branch_0    (branch.branch_10),
    .branch_1    (branch.branch_11),
    .end_metric  (branch.end_1),
    .option      (option_1),
    .metric_next (metric_next_1)
  );

  // The path metrics follow the ACS in every cycle that does not start a
  // block. Gaps and decisions leave values that the next start overwrites.
  always_ff @(posedge clk) begin
    if (branch.start) begin
      path_metric_0 <= branch.start_0;
      path_metric_1 <= branch.start_1;
    end else begin
      path_metric_0 <= metric_next_0;
      path_metric_1 <= metric_next_1;
    end
  end

  // Shift the nibbles in from the bottom. Steps come from k = N-1 down with
  // N a multiple of 16, so nibble k lands at bits 4*(k mod 16)+3:4*(k mod 16)
  // when the row completes at k mod 16 = 0.
  assign nibble = branch.decide ? {2'b00, option_0} : {option_1, option_0};
  assign advance = branch.step | branch.decide;

  always_ff @(posedge clk) begin
    if (advance) begin
      survivor_row <= {survivor_row[59:0], nibble};
    end
  end

  // Wrap the row within the ring of the lane.
  assign row_sum = {1'b0, branch.survivor_base} + {2'b00, branch.step_index[9:4]};
  assign row_wrapped = (row_sum >= 8'(SURV_ROWS)) ? 7'(row_sum - 8'(SURV_ROWS)) : row_sum[6:0];

  // mark the completed row
  always_ff @(posedge clk) begin
    if (rst) begin
      row_done <= 1'b0;
    end else begin
      row_done <= advance & (branch.step_index[3:0] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    row_address <= row_wrapped;
    row_last <= branch.decide;
  end

  // write FIFO
  assign fifo_full = fifo_count == 2'(FIFO_DEPTH);
  assign pop = survivor_write_valid & survivor_write_ready;

  always_ff @(posedge clk) begin
    if (row_done) begin
      fifo_row[fifo_write_index] <= row_address;
      fifo_data[fifo_write_index] <= survivor_row;
      fifo_last[fifo_write_index] <= row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_index <= 1'b0;
      fifo_read_index <= 1'b0;
      fifo_count <= 2'd0;
      block_done <= 1'b0;
    end else begin
      if (row_done) begin
        fifo_write_index <= ~fifo_write_index;
      end
      if (pop) begin
        fifo_read_index <= ~fifo_read_index;
      end
      fifo_count <= fifo_count + 2'(row_done) - 2'(pop);
      block_done <= pop & fifo_last[fifo_read_index];
    end
  end

  assign survivor_write_valid = fifo_count != 2'd0;
  assign survivor_write_row = fifo_row[fifo_read_index];
  assign survivor_write_data = fifo_data[fifo_read_index];

  // The survivor memory grants a lane a write at least once in 4 cycles and
  // a lane completes at most one row in 16, so two entries never overflow.
  fifo_never_overflows : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(row_done & fifo_full & ~pop));

endmodule

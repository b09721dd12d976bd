// rdoq trellis add-compare-select
module rdoq_trellis_acs
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::METRIC_MAX;
  import rdoq_pkg::OPTION_STATE0;
  import rdoq_pkg::OPTION_STATE1;
  import rdoq_pkg::OPTION_END;
(
  input  logic [METRIC_BITS-1:0] metric_0,
  input  logic [METRIC_BITS-1:0] metric_1,
  input  logic [METRIC_BITS-1:0] branch_0,
  input  logic [METRIC_BITS-1:0] branch_1,
  input  logic [METRIC_BITS-1:0] end_metric,
  output logic [1:0]             option,
  output logic [METRIC_BITS-1:0] metric_next
);

  localparam int W = METRIC_BITS;

  logic [W:0]   sum_0;
  logic [W:0]   sum_1;
  logic [W:0]   reach_sum_1;
  logic [W+1:0] difference_01;
  logic [W+1:0] difference_02;
  logic [W+1:0] difference_12;
  logic [W-1:0] total_0;
  logic [W-1:0] total_1;
  logic         end_at_max;
  logic         reach_1;
  logic         le_01;
  logic         le_02;
  logic         le_12;
  logic         take_0;
  logic         take_1;

  // add
  assign sum_0 = {1'b0, metric_0} + {1'b0, branch_0};
  assign sum_1 = {1'b0, metric_1} + {1'b0, branch_1};

  // saturate from the carry out
  assign total_0 = sum_0[W-1:0] | {W{sum_0[W]}};
  assign total_1 = sum_1[W-1:0] | {W{sum_1[W]}};

  // The compares work on the operands, in parallel with the sums, and not on
  // the saturated totals. sat(x) <= sat(y) holds exactly when x <= y or y >= MAX.
  assign difference_01 = {2'b00, metric_1} + {2'b00, branch_1} - {2'b00, metric_0} - {2'b00, branch_0};
  assign difference_02 = {2'b00, end_metric} - {2'b00, metric_0} - {2'b00, branch_0};
  assign difference_12 = {2'b00, end_metric} - {2'b00, metric_1} - {2'b00, branch_1};
  assign reach_sum_1 = {1'b0, metric_1} + {1'b0, branch_1} + {{W{1'b0}}, 1'b1};
  assign reach_1 = reach_sum_1[W];
  assign end_at_max = end_metric == METRIC_MAX;

  // compare
  assign le_01 = ~difference_01[W+1] | reach_1;
  assign le_02 = ~difference_02[W+1] | end_at_max;
  assign le_12 = ~difference_12[W+1] | end_at_max;

  // select, lowest option on a tie
  assign take_0 = le_01 & le_02;
  assign take_1 = ~le_01 & le_12;
  always_comb begin
    if (take_0) begin
      option = OPTION_STATE0;
      metric_next = total_0;
    end else if (take_1) begin
      option = OPTION_STATE1;
      metric_next = total_1;
    end else begin
      option = OPTION_END;
      metric_next = end_metric;
    end
  end

endmodule

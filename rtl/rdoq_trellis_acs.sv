// rdoq trellis add-compare-select
module rdoq_trellis_acs
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::GAP_BITS;
  import rdoq_pkg::OPTION_STATE0;
  import rdoq_pkg::OPTION_STATE1;
  import rdoq_pkg::OPTION_END;
  import rdoq_pkg::acs_terms_t;
(
  input  logic [METRIC_BITS-1:0] metric_0,
  input  logic [METRIC_BITS-1:0] metric_1,
  input  acs_terms_t             terms,
  input  logic                   start,
  output logic [1:0]             option,
  output logic [METRIC_BITS-1:0] metric_next
);

  localparam int W = METRIC_BITS;

  logic [W:0]   sum_0;
  logic [W:0]   sum_1;
  logic [W:0]   reach_sum_1;
  logic [W+1:0] lead_01;
  logic [W+1:0] lead_02;
  logic [W+1:0] lead_12;
  logic [W-1:0] total_0;
  logic [W-1:0] total_1;
  logic         reach_1;
  logic         le_01;
  logic         le_02;
  logic         le_12;
  logic         take_0;
  logic         take_1;
  logic         keep_0;
  logic         keep_1;
  logic         keep_late;

  // add
  assign sum_0 = {1'b0, metric_0} + (W+1)'(terms.branch_0);
  assign sum_1 = {1'b0, metric_1} + (W+1)'(terms.branch_1);

  // saturate from the carry out
  assign total_0 = sum_0[W-1:0] | {W{sum_0[W]}};
  assign total_1 = sum_1[W-1:0] | {W{sum_1[W]}};

  // The compares work on the metrics and the branch-only terms of the stage
  // ahead, not on the saturated totals. sat(x) <= sat(y) holds exactly when
  // x <= y or y >= MAX, and a total that reaches MAX is no better than an
  // end of block at MAX, which the end gap of MAX covers.
  assign lead_01 = {2'b00, metric_1} - {2'b00, metric_0} + {{(W+2-GAP_BITS){terms.branch_gap[GAP_BITS-1]}}, terms.branch_gap};
  assign lead_02 = {terms.end_gap_0[W], terms.end_gap_0} - {2'b00, metric_0};
  assign lead_12 = {terms.end_gap_1[W], terms.end_gap_1} - {2'b00, metric_1};
  assign reach_sum_1 = {1'b0, metric_1} + (W+1)'(terms.branch_1) + (W+1)'(1);
  assign reach_1 = reach_sum_1[W];

  // compare
  assign le_01 = ~lead_01[W+1] | reach_1;
  assign le_02 = ~lead_02[W+1];
  assign le_12 = ~lead_12[W+1];

  // select, lowest option on a tie
  assign take_0 = le_01 & le_02;
  assign take_1 = ~le_01 & le_12;
  assign option = take_0 ? OPTION_STATE0 : (take_1 ? OPTION_STATE1 : OPTION_END);

  // The late value is the end metric, or the start value in a start cycle,
  // so the select is one-hot and a start only forces its late leg.
  assign keep_0 = take_0 & ~start;
  assign keep_1 = take_1 & ~start;
  assign keep_late = start | ~(take_0 | take_1);
  assign metric_next = ({W{keep_0}} & total_0) | ({W{keep_1}} & total_1) | ({W{keep_late}} & terms.late_metric);

endmodule

// rdoq ACS pre-stage terms
module rdoq_acs_terms
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::METRIC_MAX;
  import rdoq_pkg::GAP_BITS;
  import rdoq_pkg::acs_terms_t;
(
  input  logic [23:0]            distortion,
  input  logic [18:0]            rate_0,
  input  logic [18:0]            rate_1,
  input  logic [17:0]            rate_end,
  input  logic [METRIC_BITS-1:0] zero_sum,
  input  logic                   end_ok,
  input  logic                   start,
  input  logic                   start_max,
  input  logic [23:0]            start_distortion,
  output acs_terms_t             terms
);

  localparam int W = METRIC_BITS;

  logic [W:0]   end_sum;
  logic [W:0]   rest_sum;
  logic         end_at_max;
  logic [W-1:0] end_metric;
  logic [W-2:0] start_metric;

  // branches from each state
  assign terms.branch_0 = (W-1)'(distortion) + (W-1)'(rate_0);
  assign terms.branch_1 = (W-1)'(distortion) + (W-1)'(rate_1);

  // The distortion is common to both branches and to the end of block, so
  // it drops out of every difference and the differences need one adder.
  assign terms.branch_gap = GAP_BITS'(rate_1) - GAP_BITS'(rate_0);

  // end of block, saturated
  assign end_sum = (W+1)'(distortion) + (W+1)'(rate_end) + {1'b0, zero_sum};
  assign end_at_max = ~end_ok | (end_sum >= (W+1)'(METRIC_MAX));
  assign end_metric = end_at_max ? METRIC_MAX : end_sum[W-1:0];

  // End less branch for the ACS compares. Where the end is MAX every total
  // compares below or equal to it, so MAX stands in and no flag is needed.
  assign rest_sum = (W+1)'(rate_end) + {1'b0, zero_sum};
  assign terms.end_gap_0 = end_at_max ? (W+1)'(METRIC_MAX) : rest_sum - (W+1)'(rate_0);
  assign terms.end_gap_1 = end_at_max ? (W+1)'(METRIC_MAX) : rest_sum - (W+1)'(rate_1);

  // The start value takes the end's place, so a start needs no select of its own.
  assign start_metric = start_max ? METRIC_MAX[W-2:0] : (W-1)'(start_distortion);
  assign terms.late_metric = start ? {start_metric[W-2], start_metric} : end_metric;

endmodule

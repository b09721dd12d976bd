// ACS step of release 1.3
// The branch, end and start values are formed as release 1.3's branch-metric
// output stage formed them, and the start is loaded as its trellis loaded it.
module acs_step_reference
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::METRIC_MAX;
(
  input  logic [METRIC_BITS-1:0] metric_0,
  input  logic [METRIC_BITS-1:0] metric_1,
  input  logic [23:0]            distortion,
  input  logic [18:0]            rate_0,
  input  logic [18:0]            rate_1,
  input  logic [17:0]            rate_end,
  input  logic [METRIC_BITS-1:0] zero_sum,
  input  logic                   end_ok,
  input  logic                   start,
  input  logic                   start_max,
  input  logic [23:0]            start_distortion,
  output logic [1:0]             option,
  output logic [METRIC_BITS-1:0] metric_next
);

  localparam int W = METRIC_BITS;

  logic [W-2:0]   sum_0;
  logic [W-2:0]   sum_1;
  logic [W:0]     end_sum;
  logic [W-1:0]   end_total;
  logic [W-1:0]   end_metric;
  logic [W-2:0]   start_value;
  logic [W-1:0]   acs_next;

  // output stage of the branch metrics
  assign sum_0 = (W-1)'(distortion) + (W-1)'(rate_0);
  assign sum_1 = (W-1)'(distortion) + (W-1)'(rate_1);
  assign end_sum = (W+1)'(distortion) + (W+1)'(rate_end) + {1'b0, zero_sum};
  assign end_total = end_sum[W] ? METRIC_MAX : end_sum[W-1:0];
  assign end_metric = end_ok ? end_total : METRIC_MAX;
  assign start_value = start_max ? METRIC_MAX[W-2:0] : (W-1)'(start_distortion);

  rdoq_trellis_acs u_acs (
    .metric_0    (metric_0),
    .metric_1    (metric_1),
    .branch_0    ({1'b0, sum_0}),
    .branch_1    ({1'b0, sum_1}),
    .end_metric  (end_metric),
    .option      (option),
    .metric_next (acs_next)
  );

  // start load of the trellis
  assign metric_next = start ? {start_value[W-2], start_value} : acs_next;

endmodule

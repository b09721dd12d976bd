// ACS step with its pre-stage
module acs_step
  import rdoq_pkg::METRIC_BITS;
  import rdoq_pkg::acs_terms_t;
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

  acs_terms_t terms;

  rdoq_acs_terms u_terms (
    .distortion       (distortion),
    .rate_0           (rate_0),
    .rate_1           (rate_1),
    .rate_end         (rate_end),
    .zero_sum         (zero_sum),
    .end_ok           (end_ok),
    .start            (start),
    .start_max        (start_max),
    .start_distortion (start_distortion),
    .terms            (terms)
  );

  rdoq_trellis_acs u_acs (
    .metric_0    (metric_0),
    .metric_1    (metric_1),
    .terms       (terms),
    .start       (start),
    .option      (option),
    .metric_next (metric_next)
  );

endmodule

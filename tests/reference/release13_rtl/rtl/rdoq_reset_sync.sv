// Reset synchronizer
module rdoq_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // The raw reset drives only the first stage, so the pair is a plain synchronizer.
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule

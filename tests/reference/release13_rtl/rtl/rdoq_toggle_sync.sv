// Toggle synchronizer
module rdoq_toggle_sync (
  input  logic clk,
  input  logic toggle,
  output logic synced
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= toggle;
    second_stage <= first_stage;
  end

  assign synced = second_stage;

endmodule

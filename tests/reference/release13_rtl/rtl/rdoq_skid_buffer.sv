// Registered skid buffer
module rdoq_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  assign take = in_valid && in_ready;
  assign advance = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid)
      out_data <= spare_data;
    else if (advance && take)
      out_data <= in_data;
    if (!spare_valid)
      spare_data <= in_data;
  end

  assign in_ready = !spare_valid;

endmodule

// SRAM model, 256 rows of 64 bits
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] rows [256];

  // Replace the row on a write, and give the row after a read and hold it
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      rows[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= rows[addr_in];
  end

endmodule

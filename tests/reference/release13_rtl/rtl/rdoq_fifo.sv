// Register FIFO
module rdoq_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
    end else begin
      if (push && !pop)
        full <= count == (POINTER_BITS + 1)'(DEPTH - 1);
      else if (pop && !push)
        full <= 1'b0;
      if (push)
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign head_valid = count != '0;

  // Select by comparison, because DEPTH need not be a power of two
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index))
        head_data = entries[index];
    end
  end

endmodule

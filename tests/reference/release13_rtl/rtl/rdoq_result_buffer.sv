// rdoq result buffer
module rdoq_result_buffer #(
  parameter int DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           write,
  input  logic [95:0]                    write_data,
  input  logic                           write_last,

  output logic                           valid,
  output logic [95:0]                    data,
  output logic                           last,
  input  logic                           ready,
  output logic [$clog2(DEPTH+1)-1:0]     count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t next_index(index_t index);
    return (index == index_t'(DEPTH - 1)) ? index_t'(0) : index + index_t'(1);
  endfunction

  logic [95:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];
  index_t      write_index;
  index_t      read_index;
  logic        pop;

  // clock each entry only in the cycle in which it loads
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [95:0] data_q;
    logic        last_q;

    assign load = write && write_index == index_t'(entry);

    rdoq_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
      last_q <= write_last;
    end

    assign entry_data[entry] = data_q;
    assign entry_last[entry] = last_q;

    // A gated clock is high only while its clock is high.
    gate_follows_clock : assert final (!(entry_clk === 1'b1 && clk === 1'b0));
  end

  assign valid = count != '0;
  assign pop = valid & ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  assign data = entry_data[read_index];
  assign last = entry_last[read_index];

endmodule

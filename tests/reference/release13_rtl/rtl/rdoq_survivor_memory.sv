// Survivor memory
module rdoq_survivor_memory #(
  parameter int LANES = 2,
  parameter int SURV_ROWS = 128,
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1
) (
  input  logic                   clk,
  input  logic                   rst,

  // row writes
  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][6:0]  write_row,
  input  logic [LANES-1:0][63:0] write_data,
  output logic [LANES-1:0]       write_ready,

  // row reads
  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0][6:0]  read_row,
  output logic [LANES-1:0]       read_ready,

  // captured rows, in request order a lane
  output logic [LANES-1:0]       read_data_valid,
  output logic [63:0]            read_data
);

  logic                 grant_write;
  logic                 grant_read;
  logic [LANE_BITS-1:0] grant_lane;
  logic [7:0]           grant_address;
  logic [63:0]          grant_data;

  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [63:0]          sram_write_data;
  logic [63:0]          sram_read_data;

  logic                 read_issued;
  logic [LANE_BITS-1:0] read_issued_lane;
  logic                 read_out;
  logic [LANE_BITS-1:0] read_out_lane;

  // Writes before reads, lower lane first within each kind. A stream's ready depends
  // only on the streams ahead of it, so it can be high while the stream is idle.
  always_comb begin
    grant_write = 1'b0;
    grant_read = 1'b0;
    grant_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_ready[lane] = !grant_write;
      if (write_valid[lane] && !grant_write) begin
        grant_write = 1'b1;
        grant_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_ready[lane] = !grant_write && !grant_read;
      if (read_valid[lane] && !grant_write && !grant_read) begin
        grant_read = 1'b1;
        grant_lane = LANE_BITS'(lane);
      end
    end
  end

  // Each lane owns a ring of SURV_ROWS rows
  always_comb begin
    grant_address = '0;
    grant_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_lane == LANE_BITS'(lane)) begin
        grant_address = 8'(lane * SURV_ROWS) + {1'b0, grant_write ? write_row[lane] : read_row[lane]};
        grant_data = write_data[lane];
      end
    end
  end

  // Register the SRAM inputs
  always_ff @(posedge clk) begin
    if (rst)
      sram_enable <= 1'b0;
    else
      sram_enable <= grant_write || grant_read;
  end

  always_ff @(posedge clk) begin
    if (grant_write || grant_read) begin
      sram_write <= grant_write;
      sram_address <= grant_address;
    end
    if (grant_write)
      sram_write_data <= grant_data;
  end

  rdoq_sram_256x64 u_sram (
    .clk(clk),
    .ce(sram_enable),
    .we(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Follow each read to its capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_out <= 1'b0;
      read_data_valid <= '0;
    end else begin
      read_issued <= grant_read;
      read_out <= read_issued;
      read_data_valid <= read_out ? LANES'(1) << read_out_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_lane <= grant_lane;
    read_out_lane <= read_issued_lane;
    if (read_out)
      read_data <= sram_read_data;
  end

endmodule

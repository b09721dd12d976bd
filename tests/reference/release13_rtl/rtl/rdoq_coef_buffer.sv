// rdoq coefficient buffer
module rdoq_coef_buffer (
  input  logic         clk,
  input  logic         rst,

  // beats of the lane
  input  logic         beat_valid,
  input  logic [63:0]  beat_words,
  input  logic         beat_first,
  input  logic [1:0]   beat_size,
  output logic         block_arrived,
  output logic [8:0]   ring_free_rows,

  // walk reads
  input  logic         walk_read_valid,
  input  logic [7:0]   walk_read_row,
  output logic         walk_read_ready,
  output logic         walk_data_valid,

  // traceback reads
  input  logic         trace_read_valid,
  input  logic [7:0]   trace_read_row,
  output logic         trace_read_ready,
  output logic         trace_data_valid,

  output logic [255:0] read_data
);

  function automatic logic [8:0] block_rows(logic [1:0] size);
    return 9'd2 << {size, 1'b0};
  endfunction

  logic [3:0][63:0] assembly;
  logic [1:0]       beat_slot;
  logic [8:0]       beats_left;
  logic             last_beat;
  logic             write_pending;
  logic             write_last;
  logic [7:0]       write_row;
  logic             row_taken;
  logic             row_counted;
  logic             row_given;
  logic             walk_read;
  logic             trace_read;
  logic [7:0]       address;

  // collect four beats into a row
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      assembly[beat_slot] <= beat_words;
    end
  end

  // Blocks are whole multiples of four beats, so the slot count never
  // needs to restart at a block's first beat.
  assign last_beat = beat_valid & ~beat_first & (beats_left == 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_slot <= '0;
      beats_left <= '0;
      write_pending <= 1'b0;
      write_last <= 1'b0;
      write_row <= '0;
    end else begin
      if (beat_valid) begin
        beat_slot <= beat_slot + 2'd1;
      end
      if (beat_valid & beat_first) begin
        beats_left <= (block_rows(beat_size) << 2) - 9'd1;
      end else if (beat_valid) begin
        beats_left <= beats_left - 9'd1;
      end
      write_pending <= beat_valid & (beat_slot == 2'd3);
      write_last <= last_beat;
      if (write_pending) begin
        write_row <= write_row + 8'd1;
      end
    end
  end

  assign block_arrived = write_pending & write_last;

  // Take a row at each row start and give it back when the traceback's
  // read of it returns, the last read of the row. The take passes a register
  // first, to keep the count off the heavily loaded beat_valid, so a row
  // taken in cycle t is counted from cycle t+2 on. The distributor decides
  // the lane's next row start in cycle t+3 at the earliest, from a copy of
  // the count that is one cycle old, so it sees the row with no cycle spare.
  assign row_taken = beat_valid & (beat_slot == 2'd0);
  assign row_given = trace_data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_counted <= 1'b0;
      ring_free_rows <= 9'd256;
    end else begin
      row_counted <= row_taken;
      ring_free_rows <= ring_free_rows - 9'(row_counted) + 9'(row_given);
    end
  end

  // share the port: row write, then walk read, then traceback read
  assign walk_read_ready = ~write_pending;
  assign trace_read_ready = ~write_pending & ~walk_read_valid;
  assign walk_read = walk_read_valid & walk_read_ready;
  assign trace_read = trace_read_valid & trace_read_ready;

  always_comb begin
    if (write_pending) begin
      address = write_row;
    end else if (walk_read_valid) begin
      address = walk_read_row;
    end else begin
      address = trace_read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_data_valid <= 1'b0;
      trace_data_valid <= 1'b0;
    end else begin
      walk_data_valid <= walk_read;
      trace_data_valid <= trace_read;
    end
  end

  rdoq_sram_256x256 u_sram (
    .clk        (clk),
    .ce         (write_pending | walk_read_valid | trace_read_valid),
    .we         (write_pending),
    .address    (address),
    .write_data (assembly),
    .read_data  (read_data)
  );

  // check the distributor's row rule
  first_beat_on_boundary : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(beat_valid & beat_first & (beats_left != 9'd0)));
  row_taken_while_full : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(row_taken & (ring_free_rows == 9'd0)));
  row_given_while_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(row_given & ~row_counted & (ring_free_rows == 9'd256)));

endmodule

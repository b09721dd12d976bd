// rdoq walk reader
module rdoq_walk_reader
  import rdoq_pkg::descriptor_t;
  import rdoq_pkg::walk_t;
#(
  parameter int SURV_ROWS = 128
) (
  input  logic         clk,
  input  logic         rst,

  // descriptor queue
  input  logic         block_ready,
  input  logic [1:0]   block_size,
  output logic         block_take,
  input  descriptor_t  descriptor,
  output logic         block_next,

  // survivor rows given back as the traceback reads them
  input  logic         survivor_release,

  // coefficient rows
  output logic         read_valid,
  output logic [7:0]   read_row,
  input  logic         read_ready,
  input  logic         data_valid,
  input  logic [255:0] read_data,

  output walk_t        walk
);

  function automatic logic [7:0] block_rows(logic [1:0] size);
    return 8'd2 << {size, 1'b0};
  endfunction

  function automatic logic [7:0] survivor_rows(logic [1:0] size);
    return 8'd1 << {size, 1'b0};
  endfunction

  function automatic logic [9:0] top_position(logic [1:0] size);
    return (10'd16 << {size, 1'b0}) - 10'd1;
  endfunction

  logic [7:0]       block_base;
  logic [7:0]       rows_left;
  logic             read_granted;
  logic [7:0]       survivor_free;
  logic [7:0]       survivor_taken;

  logic [7:0][31:0] entries [2];
  logic             fill_index;
  logic             emit_index;
  logic [1:0]       reserved;
  logic [1:0]       filled;

  logic             emit;
  logic             entry_done;
  logic             in_block;
  logic [9:0]       next_position;
  logic [9:0]       position;
  logic [2:0]       word_index;
  logic [7:0]       survivor_sum;
  logic [6:0]       survivor_pointer;

  logic             walk_valid;
  logic             walk_first;
  logic             walk_last;
  logic [9:0]       walk_position;
  logic [31:0]      walk_word;
  descriptor_t      walk_descriptor;
  logic [6:0]       walk_survivor_base;

  // take a complete block once its survivor rows are free
  assign block_take = block_ready & (rows_left == 8'd0) & (survivor_free >= survivor_rows(block_size));

  // request the block's rows from the top down, two rows ahead at most
  assign read_valid = (rows_left != 8'd0) & (reserved != 2'd2);
  assign read_granted = read_valid & read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_base <= '0;
      rows_left <= '0;
      read_row <= '0;
    end else if (block_take) begin
      block_base <= block_base + block_rows(block_size);
      rows_left <= block_rows(block_size);
      read_row <= block_base + block_rows(block_size) - 8'd1;
    end else if (read_granted) begin
      rows_left <= rows_left - 8'd1;
      read_row <= read_row - 8'd1;
    end
  end

  // reserve survivor rows for the walk
  assign survivor_taken = block_take ? survivor_rows(block_size) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_free <= 8'(SURV_ROWS);
    end else begin
      survivor_free <= survivor_free - survivor_taken + 8'(survivor_release);
    end
  end

  // capture the rows as they come back
  always_ff @(posedge clk) begin
    if (data_valid) begin
      entries[fill_index] <= read_data;
    end
  end

  // Words leave from position N-1 down to 0, and the low bits of a position
  // pick the word in the row. A block's top position ends in 7 and is never
  // 0, so the ends of rows and blocks are found without the descriptor.
  assign emit = filled != 2'd0;
  assign position = in_block ? next_position : top_position(descriptor.size);
  assign word_index = in_block ? next_position[2:0] : 3'd7;
  assign entry_done = emit & in_block & (next_position[2:0] == 3'd0);
  assign block_next = emit & in_block & (next_position == 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index <= 1'b0;
      emit_index <= 1'b0;
      reserved <= '0;
      filled <= '0;
      in_block <= 1'b0;
    end else begin
      if (data_valid) begin
        fill_index <= ~fill_index;
      end
      if (entry_done) begin
        emit_index <= ~emit_index;
      end
      reserved <= reserved + 2'(read_granted) - 2'(entry_done);
      filled <= filled + 2'(data_valid) - 2'(entry_done);
      if (emit) begin
        in_block <= ~block_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      next_position <= position - 10'd1;
    end
  end

  // place each block's survivor rows after the previous block's
  assign survivor_sum = {1'b0, survivor_pointer} + survivor_rows(walk_descriptor.size);

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_pointer <= '0;
    end else if (block_next) begin
      survivor_pointer <= (survivor_sum >= 8'(SURV_ROWS)) ? 7'(survivor_sum - 8'(SURV_ROWS)) : survivor_sum[6:0];
    end
  end

  // walk output
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      walk_first <= ~in_block;
      walk_last <= block_next;
      walk_position <= position;
      walk_word <= entries[emit_index][word_index];
    end
    if (emit & ~in_block) begin
      walk_descriptor <= descriptor;
      walk_survivor_base <= survivor_pointer;
    end
  end

  assign walk.valid = walk_valid;
  assign walk.first = walk_first;
  assign walk.last = walk_last;
  assign walk.position = walk_position;
  assign walk.word = walk_word;
  assign walk.descriptor = walk_descriptor;
  assign walk.survivor_base = walk_survivor_base;

  // Rows return at most four cycles after their request and a row lasts
  // eight, so a block never pauses once its first word has left.
  no_gap_in_block : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(in_block & ~emit));
  survivor_count_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) survivor_free <= 8'(SURV_ROWS));

endmodule

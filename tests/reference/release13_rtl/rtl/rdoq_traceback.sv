// rdoq traceback
module rdoq_traceback
  import rdoq_pkg::OPTION_END;
  import rdoq_pkg::RESULT_BITS;
#(
  parameter int SURV_ROWS    = 128,
  parameter int RESULT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  // descriptor queue
  input  logic         coef_block_ready,
  input  logic [1:0]   coef_block_size,
  output logic         coef_block_take,
  input  logic         survivor_block_ready,
  input  logic [1:0]   survivor_block_size,
  output logic         survivor_block_take,
  input  logic [1:0]   size,
  input  logic [10:0]  dc_step,
  input  logic [10:0]  ac_step,
  output logic         block_release,

  // coefficient rows, levels only
  output logic         coef_read_valid,
  output logic [7:0]   coef_read_row,
  input  logic         coef_read_ready,
  input  logic         coef_data_valid,
  input  logic [127:0] coef_levels,

  // survivor rows
  output logic         survivor_read_valid,
  output logic [6:0]   survivor_read_row,
  input  logic         survivor_read_ready,
  input  logic         survivor_data_valid,
  input  logic [63:0]  survivor_data,

  // result buffer
  input  logic [$clog2(RESULT_DEPTH+1)-1:0] result_count,
  output logic         result_write,
  output logic [95:0]  result_data,
  output logic         result_last,
  output logic         busy
);

  localparam int ENTRIES = 3;

  function automatic logic [1:0] next_entry(logic [1:0] index);
    return (index == 2'(ENTRIES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // The inverse of a negative level is its magnitude less one, and -32768
  // is read as -32767. The sums are formed side by side to keep the
  // magnitude off the end of the survivor chain.
  function automatic logic [14:0] candidate(logic [15:0] level, logic state);
    logic        minimum;
    logic [14:0] inverse;
    logic [14:0] positive_lower;
    logic [14:0] negative_lower;
    logic [14:0] negative_magnitude;
    minimum = level == 16'h8000;
    inverse = ~level[14:0];
    positive_lower = level[14:0] - 15'(level != 16'd0);
    negative_lower = inverse - 15'(minimum);
    negative_magnitude = inverse + {14'd0, ~minimum};
    if (level[15]) begin
      return state ? negative_lower : negative_magnitude;
    end
    return state ? positive_lower : level[14:0];
  endfunction

  // pick an entry by comparison, so no index passes the end of the array
  function automatic logic [63:0] entry_row(logic [63:0] entries [ENTRIES], logic [1:0] index);
    logic [63:0] row;
    row = entries[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (index == 2'(entry)) begin
        row = entries[entry];
      end
    end
    return row;
  endfunction

  function automatic logic [3:0] first_nibble(logic [63:0] entries [ENTRIES], logic [1:0] index);
    logic [3:0] nibble;
    nibble = entries[0][3:0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (index == 2'(entry)) begin
        nibble = entries[entry][3:0];
      end
    end
    return nibble;
  endfunction

  function automatic logic [7:0][15:0] entry_levels(logic [7:0][15:0] entries [ENTRIES], logic [1:0] index);
    logic [7:0][15:0] row;
    row = entries[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (index == 2'(entry)) begin
        row = entries[entry];
      end
    end
    return row;
  endfunction

  function automatic logic [1:0] option(logic [3:0] nibble, logic state);
    return state ? nibble[3:2] : nibble[1:0];
  endfunction

  // coefficient row requests and entries
  logic [7:0]       coef_rows_left;
  logic             coef_granted;
  logic [1:0]       coef_reserved;
  logic [1:0]       coef_filled;
  logic [1:0]       coef_fill_index;
  logic [1:0]       coef_read_index;
  logic [7:0][15:0] coef_entries [ENTRIES];

  // survivor row requests and entries
  logic [6:0]       survivor_rows_left;
  logic             survivor_granted;
  logic [1:0]       survivor_reserved;
  logic [1:0]       survivor_filled;
  logic [1:0]       survivor_fill_index;
  logic [1:0]       survivor_read_index;
  logic [63:0]      survivor_entries [ENTRIES];

  // pair of positions 2j and 2j+1
  logic [8:0]       pair;
  logic             state;
  logic             alive;
  logic             pair_last;
  logic             needs_next_row;
  logic             room;
  logic             fire;
  logic             coef_done;
  logic             survivor_done;
  logic [63:0]      survivor_row;
  logic [3:0]       survivor_ahead;
  logic [7:0][15:0] coef_row;
  logic [16:0][3:0] nibbles;
  logic [3:0]       nibble_even;
  logic [3:0]       nibble_odd;
  logic [3:0]       nibble_ahead;
  logic [1:0]       option_even;
  logic [1:0]       option_odd;
  logic [1:0]       option_ahead;
  logic             state_even;
  logic             state_odd;
  logic             alive_even;
  logic             alive_odd;
  logic             alive_ahead;
  logic [15:0]      level_even;
  logic [15:0]      level_odd;
  logic [14:0]      chosen_even;
  logic [14:0]      chosen_odd;

  // first stage: chosen magnitudes and markers
  logic             select_valid;
  logic [14:0]      select_magnitude_even;
  logic [14:0]      select_magnitude_odd;
  logic             select_negative_even;
  logic             select_negative_odd;
  logic [10:0]      select_step_even;
  logic [10:0]      select_step_odd;
  logic             select_coded_even;
  logic             select_coded_odd;
  logic             select_last;
  logic             select_halve;

  // second stage: levels and products
  logic             product_valid;
  logic [15:0]      product_level_even;
  logic [15:0]      product_level_odd;
  logic [25:0]      product_even;
  logic [25:0]      product_odd;
  logic             product_negative_even;
  logic             product_negative_odd;
  logic             product_coded_even;
  logic             product_coded_odd;
  logic             product_last;
  logic             product_halve;

  logic [25:0]      dequantized_even;
  logic [25:0]      dequantized_odd;
  logic [26:0]      signed_even;
  logic [26:0]      signed_odd;
  logic [RESULT_BITS-1:0] result_even;
  logic [RESULT_BITS-1:0] result_odd;

  // Request the coefficient rows of each walked block in ring order. Three
  // entries cover the wait behind a row write and two walk reads.
  assign coef_block_take = coef_block_ready & (coef_rows_left == 8'd0);
  assign coef_read_valid = (coef_rows_left != 8'd0) & (coef_reserved != 2'(ENTRIES));
  assign coef_granted = coef_read_valid & coef_read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_rows_left <= '0;
      coef_read_row <= '0;
    end else if (coef_block_take) begin
      coef_rows_left <= 8'd2 << {coef_block_size, 1'b0};
    end else if (coef_granted) begin
      coef_rows_left <= coef_rows_left - 8'd1;
      coef_read_row <= coef_read_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_data_valid) begin
      coef_entries[coef_fill_index] <= coef_levels;
    end
  end

  // request the survivor rows in ring order
  assign survivor_block_take = survivor_block_ready & (survivor_rows_left == 7'd0);
  assign survivor_read_valid = (survivor_rows_left != 7'd0) & (survivor_reserved != 2'(ENTRIES));
  assign survivor_granted = survivor_read_valid & survivor_read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_rows_left <= '0;
      survivor_read_row <= '0;
    end else if (survivor_block_take) begin
      survivor_rows_left <= 7'd1 << {survivor_block_size, 1'b0};
    end else if (survivor_granted) begin
      survivor_rows_left <= survivor_rows_left - 7'd1;
      survivor_read_row <= (survivor_read_row == 7'(SURV_ROWS - 1)) ? 7'd0 : survivor_read_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (survivor_data_valid) begin
      survivor_entries[survivor_fill_index] <= survivor_data;
    end
  end

  // Each pair needs the nibble of the position after it to mark the last
  // coded position, so the last pair of a row waits for the next row.
  assign pair_last = pair == ((9'd8 << {size, 1'b0}) - 9'd1);
  assign needs_next_row = (pair[2:0] == 3'd7) & ~pair_last;
  assign room = 32'(result_count) + 32'(select_valid) + 32'(product_valid) < RESULT_DEPTH;
  assign fire = (coef_filled != 2'd0) & (survivor_filled != 2'd0) & (~needs_next_row | (survivor_filled >= 2'd2)) & room;
  assign coef_done = fire & (pair[1:0] == 2'd3);
  assign survivor_done = fire & (pair[2:0] == 3'd7);
  assign block_release = fire & pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_reserved <= '0;
      coef_filled <= '0;
      coef_fill_index <= '0;
      coef_read_index <= '0;
      survivor_reserved <= '0;
      survivor_filled <= '0;
      survivor_fill_index <= '0;
      survivor_read_index <= '0;
    end else begin
      coef_reserved <= coef_reserved + 2'(coef_granted) - 2'(coef_done);
      coef_filled <= coef_filled + 2'(coef_data_valid) - 2'(coef_done);
      if (coef_data_valid) begin
        coef_fill_index <= next_entry(coef_fill_index);
      end
      if (coef_done) begin
        coef_read_index <= next_entry(coef_read_index);
      end
      survivor_reserved <= survivor_reserved + 2'(survivor_granted) - 2'(survivor_done);
      survivor_filled <= survivor_filled + 2'(survivor_data_valid) - 2'(survivor_done);
      if (survivor_data_valid) begin
        survivor_fill_index <= next_entry(survivor_fill_index);
      end
      if (survivor_done) begin
        survivor_read_index <= next_entry(survivor_read_index);
      end
    end
  end

  // follow the survivors through the pair
  assign survivor_row = entry_row(survivor_entries, survivor_read_index);
  assign survivor_ahead = first_nibble(survivor_entries, next_entry(survivor_read_index));
  assign nibbles = {survivor_ahead, survivor_row};
  assign nibble_even = nibbles[{1'b0, pair[2:0], 1'b0}];
  assign nibble_odd = nibbles[{1'b0, pair[2:0], 1'b1}];
  assign nibble_ahead = nibbles[5'({pair[2:0], 1'b0}) + 5'd2];

  assign option_even = option(nibble_even, state);
  assign alive_even = alive & (option_even != OPTION_END);
  assign state_even = option_even[0];
  assign option_odd = option(nibble_odd, state_even);
  assign alive_odd = alive_even & (option_odd != OPTION_END);
  assign state_odd = option_odd[0];
  assign option_ahead = option(nibble_ahead, state_odd);
  assign alive_ahead = alive_odd & (option_ahead != OPTION_END) & ~pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      state <= 1'b0;
      alive <= 1'b1;
    end else if (fire) begin
      pair <= pair_last ? 9'd0 : pair + 9'd1;
      state <= state_odd & ~pair_last;
      alive <= alive_odd | pair_last;
    end
  end

  // choose the magnitudes, zero from the end of block on
  assign coef_row = entry_levels(coef_entries, coef_read_index);
  assign level_even = coef_row[{pair[1:0], 1'b0}];
  assign level_odd = coef_row[{pair[1:0], 1'b1}];
  assign chosen_even = alive_even ? candidate(level_even, state_even) : 15'd0;
  assign chosen_odd = alive_odd ? candidate(level_odd, state_odd) : 15'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      select_magnitude_even <= chosen_even;
      select_magnitude_odd <= chosen_odd;
      select_negative_even <= level_even[15];
      select_negative_odd <= level_odd[15];
      select_step_even <= (pair == 9'd0) ? dc_step : ac_step;
      select_step_odd <= ac_step;
      select_coded_even <= alive_even & ~alive_odd;
      select_coded_odd <= alive_odd & ~alive_ahead;
      select_last <= pair_last;
      select_halve <= size == 2'd3;
    end
  end

  // multiply by the step
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      product_level_even <= select_negative_even ? -{1'b0, select_magnitude_even} : {1'b0, select_magnitude_even};
      product_level_odd <= select_negative_odd ? -{1'b0, select_magnitude_odd} : {1'b0, select_magnitude_odd};
      product_even <= select_magnitude_even * select_step_even;
      product_odd <= select_magnitude_odd * select_step_odd;
      product_negative_even <= select_negative_even;
      product_negative_odd <= select_negative_odd;
      product_coded_even <= select_coded_even;
      product_coded_odd <= select_coded_odd;
      product_last <= select_last;
      product_halve <= select_halve;
    end
  end

  // halve 32x32 values towards zero, then apply the sign
  assign dequantized_even = product_halve ? product_even >> 1 : product_even;
  assign dequantized_odd = product_halve ? product_odd >> 1 : product_odd;
  assign signed_even = product_negative_even ? -{1'b0, dequantized_even} : {1'b0, dequantized_even};
  assign signed_odd = product_negative_odd ? -{1'b0, dequantized_odd} : {1'b0, dequantized_odd};

  assign result_write = product_valid;
  assign result_last = product_last;
  assign result_even = {3'b000, 1'b0, product_coded_even, signed_even, product_level_even};
  assign result_odd = {3'b000, product_last, product_coded_odd, signed_odd, product_level_odd};
  assign result_data = {result_odd, result_even};
  assign busy = select_valid | product_valid;

  // check the room kept for results
  result_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_write & (32'(result_count) >= RESULT_DEPTH)));

endmodule

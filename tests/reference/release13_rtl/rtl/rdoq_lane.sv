// rdoq lane
module rdoq_lane
  import rdoq_pkg::descriptor_t;
  import rdoq_pkg::walk_t;
  import rdoq_pkg::branch_t;
#(
  parameter int SURV_ROWS  = 128,
  parameter int DESC_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // blocks from the distributor
  input  logic         beat_valid,
  input  logic [63:0]  beat_words,
  input  logic         beat_first,
  input  descriptor_t  beat_descriptor,
  output logic [8:0]   ring_free_rows,
  output logic         desc_free,
  output logic [11:0]  pending_steps,
  output logic         walk_idle,
  output logic         busy,

  // cost rows from the cost generator
  input  logic         cost_write,
  input  logic         cost_select,
  input  logic [7:0]   cost_address,
  input  logic [255:0] cost_data,

  // survivor memory
  output logic         survivor_write_valid,
  output logic [6:0]   survivor_write_row,
  output logic [63:0]  survivor_write_data,
  input  logic         survivor_write_ready,
  output logic         survivor_read_valid,
  output logic [6:0]   survivor_read_row,
  input  logic         survivor_read_ready,
  input  logic         survivor_read_data_valid,
  input  logic [63:0]  survivor_read_data,

  // results to the merger
  output logic         result_valid,
  output logic [95:0]  result_data,
  output logic         result_last,
  input  logic         result_ready
);

  localparam int RESULT_DEPTH = 4;

  // descriptor queue
  logic        queue_empty;
  logic        block_arrived;
  logic        walk_ready;
  logic [1:0]  walk_size;
  logic        walk_take;
  descriptor_t walk_descriptor;
  logic        walk_next;
  logic        block_done;
  logic        coef_ready;
  logic [1:0]  coef_size;
  logic        coef_take;
  logic        survivor_ready;
  logic [1:0]  survivor_size;
  logic        survivor_take;
  logic [1:0]  trace_size;
  logic [10:0] trace_dc_step;
  logic [10:0] trace_ac_step;
  logic        trace_release;
  logic        entry_release;

  // coefficient port
  logic         walk_read_valid;
  logic [7:0]   walk_read_row;
  logic         walk_read_ready;
  logic         walk_data_valid;
  logic         trace_read_valid;
  logic [7:0]   trace_read_row;
  logic         trace_read_ready;
  logic         trace_data_valid;
  logic [255:0] coef_read_data;
  logic [127:0] coef_levels;

  // walk and trellis
  walk_t        walk;
  branch_t      branch;
  logic         cost_read;
  logic         cost_read_select;
  logic [7:0]   cost_read_address;
  logic [255:0] cost_data_a;
  logic [255:0] cost_data_b;

  // traceback results
  logic                              trace_busy;
  logic                              result_write;
  logic [95:0]                       result_write_data;
  logic                              result_write_last;
  logic [$clog2(RESULT_DEPTH+1)-1:0] result_count;

  rdoq_descriptor_queue #(
    .DEPTH (DESC_DEPTH)
  ) u_descriptor_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (beat_valid & beat_first),
    .push_descriptor (beat_descriptor),
    .block_arrived   (block_arrived),
    .free            (desc_free),
    .empty           (queue_empty),
    .pending_steps   (pending_steps),
    .walk_ready      (walk_ready),
    .walk_size       (walk_size),
    .walk_take       (walk_take),
    .walk_descriptor (walk_descriptor),
    .walk_next       (walk_next),
    .walk_step       (walk.valid),
    .block_done      (block_done),
    .walk_idle       (walk_idle),
    .coef_ready      (coef_ready),
    .coef_size       (coef_size),
    .coef_take       (coef_take),
    .survivor_ready  (survivor_ready),
    .survivor_size   (survivor_size),
    .survivor_take   (survivor_take),
    .trace_size      (trace_size),
    .trace_dc_step   (trace_dc_step),
    .trace_ac_step   (trace_ac_step),
    .trace_release   (trace_release),
    .entry_release   (entry_release)
  );

  rdoq_coef_buffer u_coef_buffer (
    .clk              (clk),
    .rst              (rst),
    .beat_valid       (beat_valid),
    .beat_words       (beat_words),
    .beat_first       (beat_first),
    .beat_size        (beat_descriptor.size),
    .block_arrived    (block_arrived),
    .ring_free_rows   (ring_free_rows),
    .walk_read_valid  (walk_read_valid),
    .walk_read_row    (walk_read_row),
    .walk_read_ready  (walk_read_ready),
    .walk_data_valid  (walk_data_valid),
    .trace_read_valid (trace_read_valid),
    .trace_read_row   (trace_read_row),
    .trace_read_ready (trace_read_ready),
    .trace_data_valid (trace_data_valid),
    .read_data        (coef_read_data)
  );

  // The traceback is the only reader of the lane's survivor rows, so each
  // row that comes back to it is free again.
  rdoq_walk_reader #(
    .SURV_ROWS (SURV_ROWS)
  ) u_walk_reader (
    .clk                   (clk),
    .rst                   (rst),
    .block_ready           (walk_ready),
    .block_size            (walk_size),
    .block_take            (walk_take),
    .descriptor            (walk_descriptor),
    .block_next            (walk_next),
    .survivor_release      (survivor_read_data_valid),
    .read_valid            (walk_read_valid),
    .read_row              (walk_read_row),
    .read_ready            (walk_read_ready),
    .data_valid            (walk_data_valid),
    .read_data             (coef_read_data),
    .walk                  (walk)
  );

  // The cost generator writes only while no walk runs, so its writes never
  // meet the reads of the branch-metric pipeline.
  rdoq_sram_256x256 u_cost_a (
    .clk        (clk),
    .ce         ((cost_write & ~cost_select) | (cost_read & ~cost_read_select)),
    .we         (cost_write & ~cost_select),
    .address    (cost_write ? cost_address : cost_read_address),
    .write_data (cost_data),
    .read_data  (cost_data_a)
  );

  rdoq_sram_256x256 u_cost_b (
    .clk        (clk),
    .ce         ((cost_write & cost_select) | (cost_read & cost_read_select)),
    .we         (cost_write & cost_select),
    .address    (cost_write ? cost_address : cost_read_address),
    .write_data (cost_data),
    .read_data  (cost_data_b)
  );

  rdoq_branch_metric #(
    .SURV_ROWS (SURV_ROWS)
  ) u_branch_metric (
    .clk          (clk),
    .rst          (rst),
    .walk         (walk),
    .cost_read    (cost_read),
    .cost_select  (cost_read_select),
    .cost_address (cost_read_address),
    .cost_data_a  (cost_data_a),
    .cost_data_b  (cost_data_b),
    .branch       (branch)
  );

  rdoq_trellis #(
    .SURV_ROWS (SURV_ROWS)
  ) u_trellis (
    .clk                  (clk),
    .rst                  (rst),
    .branch               (branch),
    .survivor_write_valid (survivor_write_valid),
    .survivor_write_row   (survivor_write_row),
    .survivor_write_data  (survivor_write_data),
    .survivor_write_ready (survivor_write_ready),
    .block_done           (block_done)
  );

  // pass only the levels to the traceback
  for (genvar word = 0; word < 8; word++) begin : g_levels
    assign coef_levels[16*word +: 16] = coef_read_data[32*word +: 16];
  end

  rdoq_traceback #(
    .SURV_ROWS    (SURV_ROWS),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_traceback (
    .clk                  (clk),
    .rst                  (rst),
    .coef_block_ready     (coef_ready),
    .coef_block_size      (coef_size),
    .coef_block_take      (coef_take),
    .survivor_block_ready (survivor_ready),
    .survivor_block_size  (survivor_size),
    .survivor_block_take  (survivor_take),
    .size                 (trace_size),
    .dc_step              (trace_dc_step),
    .ac_step              (trace_ac_step),
    .block_release        (trace_release),
    .coef_read_valid      (trace_read_valid),
    .coef_read_row        (trace_read_row),
    .coef_read_ready      (trace_read_ready),
    .coef_data_valid      (trace_data_valid),
    .coef_levels          (coef_levels),
    .survivor_read_valid  (survivor_read_valid),
    .survivor_read_row    (survivor_read_row),
    .survivor_read_ready  (survivor_read_ready),
    .survivor_data_valid  (survivor_read_data_valid),
    .survivor_data        (survivor_read_data),
    .result_count         (result_count),
    .result_write         (result_write),
    .result_data          (result_write_data),
    .result_last          (result_write_last),
    .busy                 (trace_busy)
  );

  rdoq_result_buffer #(
    .DEPTH (RESULT_DEPTH)
  ) u_result_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (result_write),
    .write_data (result_write_data),
    .write_last (result_write_last),
    .valid      (result_valid),
    .data       (result_data),
    .last       (result_last),
    .ready      (result_ready),
    .count      (result_count)
  );

  // free the descriptor entry as the last result enters the buffer
  assign entry_release = result_write & result_write_last;

  // A block is held from its first beat, through the queue and the
  // traceback stages, until its last result beat has left.
  assign busy = ~queue_empty | trace_busy | result_valid;

endmodule

// rdoq top-level testbench

module rdoq_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_BEATS = 49152;
  localparam int MAX_RESULTS = 49152;
  localparam int PROB_WORDS = 1584;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_CTRL = 12'h00C;
  localparam logic [11:0] ADDR_PROB = 12'h010;
  localparam logic [11:0] ADDR_POSITION = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5244_0002;

  localparam logic [31:0] STATUS_WINDOW = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_COMPLETE = 32'h4;
  localparam logic [31:0] STATUS_IDLE = 32'h8;
  localparam logic [31:0] STATUS_BUSY = 32'hF0;
  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FF00;

  localparam logic [31:0] ERROR_FRAME = 32'h1;
  localparam logic [31:0] ERROR_CODE = 32'h2;
  localparam logic [31:0] ERROR_SEQUENCE = 32'h4;

  // bit positions of a block record, as tests/gen_cases.py writes them
  localparam int F_START = 4;
  localparam int F_FRAME = 5;
  localparam int F_ORPHAN = 96;
  localparam int F_TABLE_B = 97;
  localparam int F_PAUSE = 98;
  localparam int F_WAIT_IDLE = 99;
  localparam int F_CHECK_ERROR = 100;
  localparam int F_ERROR_VALUE = 101;
  localparam int F_SCRAMBLE = 104;
  localparam int F_GAP = 105;
  localparam int F_UPDATE_MODE = 107;
  localparam int F_EXPECT_PENDING = 110;
  localparam int F_RESET_KIND = 111;
  localparam int F_RESET_LONG = 113;
  localparam int F_RESET_BEAT = 114;

  localparam int UPDATE_LATE = 1;
  localparam int UPDATE_APB_RESET = 2;
  localparam int UPDATE_CORE_RESET = 3;

  // states in which a run reads IDLE on purpose
  localparam int IDLE_CORE_RESET = 0;
  localparam int IDLE_APB_RESET = 1;
  localparam int IDLE_BOTH_RESETS = 2;
  localparam int IDLE_PARTIAL = 3;
  localparam int IDLE_PENDING = 4;
  localparam int IDLE_WINDOW = 5;
  localparam int IDLE_LANE0 = 6;
  localparam int IDLE_LANE1 = 7;
  localparam int IDLE_PADDED = 8;
  localparam int IDLE_HELD_RESULT = 9;
  localparam int IDLE_AFTER_LAST = 10;
  localparam int IDLE_STRAY = 11;
  localparam int IDLE_DRAIN = 12;
  localparam int IDLE_STATES = 13;
  localparam int IDLE_WALK = IDLE_STATES;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic coef_valid;
  logic coef_ready;
  logic [127:0] coef_data;
  logic res_valid;
  logic res_ready;
  logic [95:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rdoq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test;
  logic [127:0] block_info [0:MAX_BLOCKS];
  logic [63:0] beat_words [0:MAX_BEATS-1];
  logic [95:0] result_beats [0:MAX_RESULTS-1];
  logic [31:0] table_a [0:PROB_WORDS-1];
  logic [31:0] table_b [0:PROB_WORDS-1];
  int block_count;
  int beat_count;
  int result_count;
  int block_beat_start [0:MAX_BLOCKS];
  int block_result_start [0:MAX_BLOCKS];
  int frame_blocks;

  function automatic logic [127:0] info(int block);
    return block_info[block + 1];
  endfunction

  function automatic bit flag(int block, int position);
    logic [127:0] record;
    record = info(block);
    return record[position];
  endfunction

  function automatic int field(int block, int low, int bits);
    logic [127:0] record;
    record = info(block) >> low;
    return int'(record[31:0] & ((32'd1 << bits) - 1));
  endfunction

  function automatic int sent_beats(int block);
    return field(block, 64, 16);
  endfunction

  function automatic int block_positions(int block);
    return 2 * field(block, 80, 16);
  endfunction

  // clocks
  real clk_period = 1.111;
  real pclk_period = 10.003;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start the APB clock 3.1417 ns in. Its edges then never meet a clk edge, a reset change or a bench
  // drive, which all fall on multiples of 0.5 ps.
  initial begin
    pclk = 1'b0;
    #3.1417;
    forever begin
      pclk = ~pclk;
      #(pclk_period / 2.0);
    end
  end

  // random numbers, one stream per process
  function automatic logic [31:0] shuffle(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] driver_random;
  logic [31:0] sink_random;
  logic [31:0] apb_random;

  // failure reporting
  int failures;
  int max_failures;
  bit trace = 1'b0;
  bit stuck = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    failures++;
    if (failures >= max_failures) $finish;
  endtask

  // clock cycle counters and reset views
  longint cycle;
  longint pclk_cycle;
  int core_low_q;
  int core_since_q;
  bit core_effective_q;
  bit core_acted;
  int apb_low_q;
  int apb_since_q;
  bit apb_effective_q;
  bit apb_acted;
  int pclk_core_low_q;

  function automatic int core_low_now();
    return rst_n ? 0 : core_low_q + 1;
  endfunction

  function automatic int apb_low_now();
    return presetn ? 0 : apb_low_q + 1;
  endfunction

  function automatic int pclk_core_low_now();
    return rst_n ? 0 : pclk_core_low_q + 1;
  endfunction

  // stimulus state shared by the driver and the checkers
  int driver_limit;
  int driver_next;
  bit driver_busy;
  int offered_block;
  int offered_beat;
  int core_epoch;
  bit rebase_request;
  int rebase_block;
  int hold_block;
  bit close_started;
  bit update_request;
  int update_block;
  bit error_request;
  int error_block;
  bit probe_request;
  bit probe_busy = 1'b0;
  bit probe_idle = 1'b0;
  int probe_kind;
  int ready_policy;
  bit hold_results;
  int hold_from_result;
  bit measure;
  bit check_bubbles;
  int bubble_skip;

  // checker state
  int res_ptr;
  int results_available;
  int res_block;
  bit prev_res_valid;
  bit prev_res_ready;
  logic [95:0] prev_res_data;
  bit expect_more;
  bit ready_seen;
  longint first_beat_cycle;
  longint last_result_cycle;
  longint measured_positions;
  int steady_from;
  int steady_to;
  longint steady_start;
  longint steady_end;
  longint measured_input_stalls;
  longint measured_output_idle;
  longint last_progress;
  longint cycle_limit;
  int coef_stall;
  int apb_done_count;
  int apb_done_seen;
  logic [11:0] bad_offsets [0:5];

  // IDLE as the bench counts blocks: 1 idle, 0 busy, -1 unknown
  int idle_expected;
  longint idle_steady_from;
  longint coef_taken_count;
  longint res_offered_count;
  bit [IDLE_STATES-1:0] idle_states_seen;
  bit [IDLE_STATES-1:0] idle_states_wanted;
  bit idle_walk_checks;
  bit idle_frame_checks;
  int idle_reset_block;
  bit idle_stray_done;
  int idle_judged;

  // results and reset rules on the core side
  always @(posedge clk) begin
    int low;
    int since;
    bit gated;
    cycle <= cycle + 1;
    low = core_low_now();
    since = rst_n ? core_since_q + 1 : 0;
    core_low_q <= low;
    core_since_q <= since;
    if (low >= 3) begin
      core_acted <= 1'b1;
      core_effective_q <= 1'b1;
    end else if (low == 1) begin
      core_effective_q <= 1'b0;
    end

    // handshake outputs low from the first cycle of reset until it ends
    gated = (low >= 3) || (core_effective_q && since >= 1 && since <= 2);
    if (core_acted && gated) begin
      if (coef_ready) fail("coef_ready high while the core is in reset");
      if (res_valid) fail("res_valid high while the core is in reset");
    end

    // coef_ready back within 4 cycles of the reset's end
    if (core_effective_q && rst_n) begin
      if (since == 1) ready_seen <= 1'b0;
      else if (coef_ready) ready_seen <= 1'b1;
      if (since == 5 && !ready_seen && !coef_ready) fail("coef_ready not back within 4 cycles after rst_n rose");
    end

    if (core_acted && !gated) begin
      // beats taken
      if (coef_valid && coef_ready) begin
        coef_taken_count <= coef_taken_count + 1;
        if (trace) $display("%0.3f ns: beat %0d of block %0d taken, %h", $realtime, offered_beat, offered_block, coef_data);
        last_progress <= cycle;
        if (measure && first_beat_cycle < 0) first_beat_cycle <= cycle;
        if (offered_block < block_count && offered_beat == 0 && !flag(offered_block, F_ORPHAN))
          results_available <= block_result_start[offered_block + 1];
        if (offered_block == hold_block && offered_beat >= 1 && !close_started)
          fail($sformatf("beat %0d of frame-start block %0d taken before CLOSE", offered_beat, offered_block));
      end

      if (res_valid) res_offered_count <= res_offered_count + 1;

      // result beats compared in arrival order
      if (res_valid && res_ready) begin
        if (trace) $display("%0.3f ns: result beat %0d (block %0d) %h", $realtime, res_ptr, res_block, res_data);
        last_progress <= cycle;
        if (res_ptr >= results_available) begin
          fail($sformatf("result beat %h with no block outstanding (next block %0d)", res_data, res_block));
        end else begin
          if (res_data !== result_beats[res_ptr]) report_mismatch(res_ptr, res_block, res_data);
          if (measure) begin
            last_result_cycle <= cycle;
            measured_positions <= measured_positions + 2;
          end
          if (res_ptr + 1 == steady_from) steady_start <= cycle;
          if (res_ptr + 1 == steady_to) steady_end <= cycle;
          expect_more <= 1'b0;
          if (res_ptr + 1 == block_result_start[res_block + 1]) begin
            if (check_bubbles && res_ptr + 1 < results_available) begin
              if (bubble_skip > 0) bubble_skip <= bubble_skip - 1;
              else expect_more <= 1'b1;
            end
          end
          res_ptr <= res_ptr + 1;
          if (res_ptr + 1 >= block_result_start[res_block + 1]) res_block <= next_result_block(res_block + 1);
        end
      end

      // no bubble where one block's results follow another's
      if (expect_more && res_ready && !res_valid)
        fail($sformatf("res_valid fell after the last beat of block %0d", res_block - 1));
      if (!(res_valid && res_ready)) expect_more <= 1'b0;

      // a result beat stays offered until taken
      if (prev_res_valid && !prev_res_ready && core_low_q == 0 && core_since_q >= 3) begin
        if (!res_valid) fail("res_valid fell while res_ready was low");
        else if (res_data !== prev_res_data) fail("res_data changed while res_ready was low");
      end
    end
    prev_res_valid <= res_valid;
    prev_res_ready <= res_ready;
    prev_res_data <= res_data;

    if (rebase_request) begin
      rebase_request = 1'b0;
      res_ptr <= block_result_start[rebase_block];
      results_available <= block_result_start[rebase_block];
      res_block <= next_result_block(rebase_block);
    end

    // where the measured window loses time
    if (measure && first_beat_cycle >= 0) begin
      if (coef_valid && !coef_ready) measured_input_stalls <= measured_input_stalls + 1;
      if (res_ready && !res_valid) measured_output_idle <= measured_output_idle + 1;
    end

    // coefficient bus stalls, for the queue-filling run
    if (coef_valid && !coef_ready && rst_n) coef_stall <= coef_stall + 1;
    else coef_stall <= 0;

    // watchdogs
    if (apb_done_count != apb_done_seen) begin
      apb_done_seen <= apb_done_count;
      last_progress <= cycle;
    end
    if (!stuck && cycle > cycle_limit) begin
      stuck = 1'b1;
      $display("BENCH FAIL: watchdog after %0d cycles (at %0.3f ns)", cycle, $realtime);
    end
    if (!stuck && cycle - last_progress > 60000) begin
      stuck = 1'b1;
      $display("BENCH FAIL: watchdog, no beat, result or APB transfer for 60000 cycles (at %0.3f ns)", $realtime);
    end
  end

  // Count the blocks in flight at each falling edge, when the rising edge's updates have settled. The
  // count is unknown around a core reset and while a frame-start beat waits, which a design may hold.
  always @(negedge clk) begin
    int now;
    if (!core_acted || !rst_n || core_since_q < 4 || rebase_request) now = -1;
    else if (coef_valid && offered_beat == 0 && offered_block < block_count && flag(offered_block, F_FRAME)
             && !flag(offered_block, F_ORPHAN)) now = -1;
    else now = res_ptr != results_available ? 0 : 1;
    if (now != idle_expected || now < 0) idle_steady_from <= cycle;
    idle_expected <= now;
  end

  function automatic string idle_state_name(int state);
    case (state)
      IDLE_CORE_RESET: return "after a core reset in traffic";
      IDLE_APB_RESET: return "after an APB reset in traffic";
      IDLE_BOTH_RESETS: return "after both resets in traffic";
      IDLE_PARTIAL: return "with a partial block";
      IDLE_PENDING: return "with a frame-start block pending";
      IDLE_WINDOW: return "in the update window";
      IDLE_LANE0: return "with a block in lane 0 alone";
      IDLE_LANE1: return "with a block in lane 1 alone";
      IDLE_PADDED: return "while a block is padded";
      IDLE_HELD_RESULT: return "with a result beat held";
      IDLE_AFTER_LAST: return "after the last result beat";
      IDLE_STRAY: return "around a stray beat";
      IDLE_DRAIN: return "after a drain";
      default: return "in an unnamed state";
    endcase
  endfunction

  function automatic int next_result_block(int block);
    int index;
    index = block;
    while (index < block_count && block_result_start[index + 1] == block_result_start[index]) index++;
    return index;
  endfunction

  function automatic string describe(logic [47:0] result);
    return $sformatf("level %0d dequantized %0d last_coded %0d last %0d reserved %0d",
                     $signed(result[15:0]), $signed(result[42:16]), result[43], result[44], result[47:45]);
  endfunction

  task automatic report_mismatch(int index, int block, logic [95:0] got);
    logic [95:0] want;
    int beat;
    want = result_beats[index];
    beat = index - block_result_start[block];
    fail($sformatf("block %0d (size %0d) result beat %0d of %0d: expected %h got %h\n  position %0d: expected %s\n  position %0d:   got      %s\n  position %0d: expected %s\n  position %0d:   got      %s",
                   block, field(block, 0, 2), beat, block_positions(block) / 2, want, got,
                   2 * beat, describe(want[47:0]), 2 * beat, describe(got[47:0]),
                   2 * beat + 1, describe(want[95:48]), 2 * beat + 1, describe(got[95:48])));
  endtask

  // reset rules on the APB side
  always @(posedge pclk) begin
    int low;
    int since;
    bit gated;
    pclk_cycle <= pclk_cycle + 1;
    low = apb_low_now();
    since = presetn ? apb_since_q + 1 : 0;
    apb_low_q <= low;
    apb_since_q <= since;
    pclk_core_low_q <= pclk_core_low_now();
    if (low >= 3) begin
      apb_acted <= 1'b1;
      apb_effective_q <= 1'b1;
    end else if (low == 1) begin
      apb_effective_q <= 1'b0;
    end
    gated = (low >= 3) || (apb_effective_q && since >= 1 && since <= 2);
    if (trace && (low > 0 || since < 4))
      $display("%0.3f ns: presetn %0d low %0d since %0d psel %0d penable %0d pready %0d pslverr %0d",
               $realtime, presetn, low, since, apb_psel, apb_penable, apb_pready, apb_pslverr);
    if (apb_acted && gated && apb_pready) fail("apb_pready high while the APB side is in reset");
  end

  // result bus sink
  always @(posedge clk) begin
    logic [31:0] draw;
    draw = shuffle(sink_random);
    sink_random <= draw;
    if (hold_results) begin
      res_ready <= 1'b0;
    end else if (hold_from_result >= 0 && res_ptr + int'(res_valid && res_ready) >= hold_from_result) begin
      res_ready <= 1'b0;
    end else begin
      case (ready_policy)
        0: res_ready <= 1'b1;
        1: res_ready <= draw[1:0] != 2'd0;
        2: res_ready <= draw[3:0] == 4'd0 ? !res_ready : res_ready;
        3: res_ready <= draw[2:0] == 3'd0;
        default: res_ready <= 1'b1;
      endcase
    end
  end

  // The simulator lets the design see a write made at a clock edge by a timed process at that same edge,
  // so every timed process drives its inputs a little after the edge.
  localparam real DRIVE_DELAY = 0.1;
  localparam real APB_DRIVE_DELAY = 1.0;

  // resets
  task automatic reset_pulse(bit core, bit apb, bit long_pulse, bit announce);
    string what;

    // Change the resets 0.3 ns after a clk edge, away from both clocks' edges. A reset from the
    // coefficient source starts in the cycle of the beat it belongs to, which was driven 0.1 ns after its edge.
    if (announce) begin
      #(0.3 - DRIVE_DELAY);
    end else begin
      @(posedge clk);
      #0.3;
    end
    if (core) begin
      rst_n = 1'b0;
      core_epoch++;
    end
    if (apb) presetn = 1'b0;
    if (announce) begin
      if (core && apb) what = "both resets";
      else if (core) what = "core reset";
      else what = "APB reset";
      $display("rdoq_tb: %s with beat %0d of block %0d offered", what, offered_beat, offered_block);
    end
    #((long_pulse ? 11.0 : 4.0) * pclk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (announce) begin
      probe_kind = {30'd0, apb, core};
      probe_request = 1'b1;
      probe_busy = 1'b1;
    end
  endtask

  // coefficient bus source
  function automatic logic [127:0] beat_of(int block, int beat);
    logic [127:0] record;
    logic [63:0] descriptor;
    logic [31:0] draw;
    record = info(block);
    descriptor = record[63:0];
    if (beat > 0) begin
      descriptor[F_START] = 1'b0;
      if (flag(block, F_SCRAMBLE)) begin
        draw = shuffle(driver_random ^ 32'h5bd1_e995);
        descriptor = descriptor ^ {draw, shuffle(draw)};
        descriptor[F_START] = 1'b0;
      end
    end
    return {descriptor, beat_words[block_beat_start[block] + beat]};
  endfunction

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
  endtask

  function automatic int padding_beats(int block);
    if (block < 0 || flag(block, F_ORPHAN)) return 0;
    return field(block, 80, 16) - sent_beats(block);
  endfunction

  // A long block walks alone once the blocks before it have left. The last result beat of a lone block
  // is then held, after its lane has passed every beat to the merger.
  task automatic walk_checks(int block);
    int last_beat;
    coef_valid = 1'b0;
    if (field(block, 0, 2) >= 2) begin
      while (res_ptr != block_result_start[block] || rebase_request) clk_step();
      idle_check(1'b0, IDLE_WALK, block, $sformatf("with block %0d walking alone", block));
    end
    if (flag(block, F_WAIT_IDLE)) begin
      last_beat = block_result_start[block + 1] - 1;
      hold_from_result = last_beat;
      while (!(res_ptr == last_beat && res_valid && !res_ready)) clk_step();
      repeat (20) clk_step();
      idle_check(1'b0, IDLE_HELD_RESULT, block, $sformatf("with the last result beat of block %0d held by res_ready low", block));
      hold_from_result = -1;
    end
  endtask

  task automatic send_block(int block);
    int epoch;
    int gap;
    int kind;
    bit taken;
    bit stray;
    logic [31:0] draw;
    driver_busy = 1'b1;

    if (flag(block, F_WAIT_IDLE)) begin
      coef_valid = 1'b0;
      while (res_ptr != results_available || rebase_request) clk_step();
      if (idle_walk_checks)
        idle_check(1'b1, IDLE_AFTER_LAST, block, $sformatf("after the last result beat, before block %0d", block));
    end

    // Take the first stray beat with nothing in flight, so that IDLE must read 1 on both sides of it.
    stray = idle_frame_checks && flag(block, F_ORPHAN) && !idle_stray_done;
    if (stray) begin
      coef_valid = 1'b0;
      while (res_ptr != results_available || rebase_request) clk_step();
      idle_check(1'b1, IDLE_STATES, block, $sformatf("before stray block %0d", block));
    end
    // Let the accesses after the previous reset finish, so each reset gets its own.
    if (field(block, F_RESET_KIND, 2) != 0) begin
      coef_valid = 1'b0;
      while (probe_request || probe_busy) clk_step();
    end
    if (flag(block, F_FRAME) && !flag(block, F_ORPHAN)) begin
      hold_block = block;
      close_started = 1'b0;
      update_block = block;
      update_request = 1'b1;
    end

    epoch = core_epoch;
    for (int beat = 0; beat < sent_beats(block); beat++) begin
      // gaps before a beat
      draw = shuffle(driver_random);
      driver_random = draw;
      gap = 0;
      if (field(block, F_GAP, 2) == 1 && draw[2:0] == 3'd0) gap = 1 + int'(draw[9:8]);
      if (field(block, F_GAP, 2) == 2 && draw[0]) gap = 1 + int'(draw[12:9]);
      if (gap > 0) begin
        coef_valid = 1'b0;
        repeat (gap) clk_step();
      end

      // stop in mid-block
      if (idle_walk_checks && flag(block, F_WAIT_IDLE) && beat == sent_beats(block) / 2) begin
        coef_valid = 1'b0;
        idle_check(1'b0, IDLE_PARTIAL, block, $sformatf("with block %0d stopped at beat %0d of %0d", block, beat,
                                                        sent_beats(block)));
      end

      coef_valid = 1'b1;
      coef_data = beat_of(block, beat);
      offered_block = block;
      offered_beat = beat;

      // Read IDLE while the block before is padded. The source must go on watching for the handshake,
      // so it asks only when no other read is waiting.
      if (idle_frame_checks && beat == 0 && block > 0 && !flag(block, F_ORPHAN) && padding_beats(block - 1) >= 120
          && !idle_request)
        request_idle(1'b0, IDLE_PADDED, block, $sformatf("with block %0d padded by %0d beats", block - 1,
                                                         padding_beats(block - 1)));

      kind = field(block, F_RESET_KIND, 2);
      if (kind != 0 && beat == field(block, F_RESET_BEAT, 12)) begin
        if (block == idle_reset_block) begin
          probe_idle = 1'b1;
          if (res_ptr == results_available) fail($sformatf("no block in flight at the reset of block %0d", block));
        end
        fork
          reset_pulse(kind[0], kind[1], flag(block, F_RESET_LONG), 1'b1);
        join_none
      end

      // wait for the handshake, or give the block up at a core reset
      taken = 1'b0;
      while (!taken && epoch == core_epoch) begin
        @(posedge clk);
        if (epoch == core_epoch && coef_ready) taken = 1'b1;
        #(DRIVE_DELAY);
      end
      if (!taken) break;
    end

    if (epoch != core_epoch) begin
      // Keep the beat offered through the reset, then start the next block at once. After the run's
      // first reset in traffic, wait instead until IDLE has been read.
      wait (rst_n === 1'b1);
      driver_next = block + 1;
      rebase_block = block + 1;
      rebase_request = 1'b1;
      if (block == idle_reset_block) begin
        coef_valid = 1'b0;
        while (probe_request || probe_busy) clk_step();
      end
    end else begin
      driver_next = block + 1;
      if (idle_walk_checks) walk_checks(block);
      if (stray) begin
        coef_valid = 1'b0;
        idle_check(1'b1, IDLE_STRAY, block, $sformatf("after stray block %0d, dropped", block));
        idle_stray_done = 1'b1;
      end
      if (flag(block, F_CHECK_ERROR)) begin
        coef_valid = 1'b0;
        error_block = block;
        error_request = 1'b1;
        while (error_request) clk_step();
      end
    end
    driver_busy = 1'b0;
  endtask

  initial begin : driver
    int epoch;
    coef_valid = 1'b0;
    coef_data = '0;
    offered_block = MAX_BLOCKS;
    offered_beat = 0;
    driver_next = 0;
    driver_limit = 0;
    driver_busy = 1'b0;
    epoch = 0;
    forever begin
      if (driver_next < driver_limit && rst_n === 1'b1) begin
        send_block(driver_next);
        epoch = core_epoch;
      end else begin
        coef_valid = 1'b0;
        clk_step();
        if (epoch != core_epoch) begin
          wait (rst_n === 1'b1);
          epoch = core_epoch;
          rebase_block = driver_next;
          rebase_request = 1'b1;
        end
      end
    end
  end

  // APB master
  typedef struct packed {
    logic done;
    logic error;
    logic [31:0] data;
    logic [7:0] waits;
  } apb_reply_t;

  // One process runs every access, so the access code exists once.
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  bit apb_request_check = 1'b0;
  bit apb_request_error = 1'b0;
  logic [31:0] apb_request_expected = '0;
  logic [31:0] apb_request_mask = '0;
  string apb_request_what = "";
  apb_reply_t apb_reply = '0;
  int apb_wait_limit = 12;

  initial begin : apb_engine
    int waits;
    int core_low;
    bit began_in_reset;
    bit write;
    logic [11:0] addr;
    logic [31:0] draw;
    apb_reply_t reply;
    longint steady_from;
    longint start_cycle;
    forever begin
      wait (apb_request === 1'b1);
      write = apb_request_write;
      addr = apb_request_addr;
      reply = '0;
      draw = shuffle(apb_random);
      apb_random = draw;
      steady_from = idle_steady_from;
      start_cycle = cycle;

      // setup phase, driven at once because every caller starts just after a pclk edge
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? apb_request_wdata : draw;
      @(posedge pclk);

      // access phase, dropped when the APB reset reaches the master
      waits = 0;
      began_in_reset = pclk_core_low_now() >= 3;
      if (apb_low_now() < 3) begin
        #(APB_DRIVE_DELAY);
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (apb_low_now() >= 3) break;
          core_low = pclk_core_low_now();
          if (apb_pready) begin
            reply.done = 1'b1;
            reply.error = apb_pslverr;
            reply.data = apb_prdata;
            reply.waits = waits[7:0];
            if (core_low >= 4 && addr[11:2] != ADDR_ID[11:2] && !apb_pslverr)
              fail($sformatf("access to %h served while the core was in reset", addr));
            break;
          end
          waits++;
          if (core_low >= 4 && !began_in_reset && addr[11:2] != ADDR_ID[11:2])
            fail($sformatf("access to %h still waiting a cycle after the core reset reached the APB side", addr));
          if (waits > apb_wait_limit) begin
            fail($sformatf("apb_pready low for %0d cycles on %s %h", waits, write ? "write" : "read", addr));
            break;
          end
        end
      end
      #(APB_DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_done_count++;

      // IDLE against the bench's count, where the count held through the whole access
      if (!write && addr[11:2] == ADDR_STATUS[11:2] && reply.done && !reply.error) begin
        if (reply.data[3] && (reply.data & (STATUS_WINDOW | STATUS_PENDING | STATUS_BUSY)) != 0)
          fail($sformatf("STATUS %h: IDLE together with WINDOW, PENDING or BUSY", reply.data));
        if (idle_expected >= 0 && idle_steady_from == steady_from && steady_from < start_cycle) begin
          idle_judged++;
          if (reply.data[3] && !idle_expected[0])
            fail($sformatf("STATUS %h: IDLE 1 with blocks in flight throughout the read (%0d result beats to come)",
                           reply.data, results_available - res_ptr));
          else if (!reply.data[3] && idle_expected[0])
            fail($sformatf("STATUS %h: IDLE 0 with no block in flight throughout the read", reply.data));
        end
      end

      // expected outcome
      if (apb_request_check) begin
        if (!reply.done) fail($sformatf("%s: access dropped", apb_request_what));
        else if (reply.error !== apb_request_error)
          fail($sformatf("%s: apb_pslverr %0d, expected %0d", apb_request_what, reply.error, apb_request_error));
        else if (!write && !reply.error && ((reply.data ^ apb_request_expected) & apb_request_mask) != 0)
          fail($sformatf("%s: read %h, expected %h under mask %h", apb_request_what, reply.data,
                         apb_request_expected, apb_request_mask));
      end
      apb_reply = reply;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output apb_reply_t reply);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_check = 1'b0;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
    reply = apb_reply;
  endtask

  task automatic apb_check(bit write, logic [11:0] addr, logic [31:0] wdata, bit error,
                           logic [31:0] expected, logic [31:0] mask, string what);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_check = 1'b1;
    apb_request_error = error;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request_what = what;
    apb_request = 1'b1;
    wait (apb_request == 1'b0);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] value, input string what);
    apb_reply_t reply;
    apb_access(1'b0, addr, 32'd0, reply);
    if (!reply.done || reply.error) fail($sformatf("%s: read of %h failed (done %0d, pslverr %0d)", what, addr, reply.done, reply.error));
    value = reply.data;
  endtask

  task automatic check_status_shape(logic [31:0] status, string what);
    if ((status & STATUS_RESERVED) != 0) fail($sformatf("%s: STATUS %h has reserved bits set", what, status));
    if (status[0] && status[1]) fail($sformatf("%s: STATUS %h has WINDOW and PENDING together", what, status));
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) pclk_step();
  endtask

  // directed IDLE reads, in a state that the bench holds steady
  task automatic expect_idle(bit idle, int state, string what, output logic [31:0] status);
    apb_reply_t reply;
    apb_access(1'b0, ADDR_STATUS, 0, reply);
    status = reply.data;
    if (!reply.done || reply.error) begin
      fail($sformatf("STATUS %s: read failed (done %0d, pslverr %0d)", what, reply.done, reply.error));
    end else if (reply.data[3] != idle) begin
      fail($sformatf("IDLE %0d %s, expected %0d (STATUS %h)", reply.data[3], what, idle, reply.data));
    end else begin
      $display("rdoq_tb: IDLE %0d %s (STATUS %h)", idle, what, reply.data);
      if (state < IDLE_STATES) idle_states_seen[state] = 1'b1;
    end
  endtask

  // requests from the coefficient source, served by the main process
  bit idle_request = 1'b0;
  bit idle_request_value;
  int idle_request_state;
  int idle_request_block;
  string idle_request_what;

  task automatic request_idle(bit idle, int state, int block, string what);
    idle_request_value = idle;
    idle_request_state = state;
    idle_request_block = block;
    idle_request_what = what;
    idle_request = 1'b1;
  endtask

  task automatic idle_check(bit idle, int state, int block, string what);
    request_idle(idle, state, block, what);
    while (idle_request) clk_step();
  endtask

  task automatic serve_idle_request();
    logic [31:0] status;
    longint taken;
    longint offered;
    taken = coef_taken_count;
    offered = res_offered_count;
    expect_idle(idle_request_value, idle_request_state == IDLE_PADDED ? IDLE_STATES : idle_request_state,
                idle_request_what, status);

    // A walk counts for its lane when one BUSY bit is set and no result was offered during the read.
    if (idle_request_state == IDLE_WALK && status[3] == 1'b0 && res_offered_count == offered) begin
      if (status[7:4] == 4'b0001) idle_states_seen[IDLE_LANE0] = 1'b1;
      if (status[7:4] == 4'b0010) idle_states_seen[IDLE_LANE1] = 1'b1;
    end

    // A read counts for padding when the interrupting beat waited through it.
    if (idle_request_state == IDLE_PADDED && status[3] == 1'b0) begin
      if (coef_taken_count - taken <= 1) idle_states_seen[IDLE_PADDED] = 1'b1;
      else $display("rdoq_tb: block %0d taken during the read, so the padding ended first", idle_request_block);
    end
    idle_request = 1'b0;
  endtask

  // errors expected after a block
  task automatic serve_error_check();
    logic [31:0] expected;
    expected = 32'(field(error_block, F_ERROR_VALUE, 3));
    pclk_cycles(2);
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, expected, 32'hFFFF_FFFF, $sformatf("ERROR after block %0d", error_block));
    if (expected != 0) begin
      apb_check(1'b1, ADDR_ERROR, expected, 1'b0, 0, 0, "ERROR clear");
      apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after clear");
    end
    error_request = 1'b0;
  endtask

  // table update for a frame-start block
  task automatic write_table(bit second, int first, int last);
    apb_reply_t reply;
    for (int index = first; index < last; index++) begin
      apb_access(1'b1, ADDR_PROB, second ? table_b[index] : table_a[index], reply);
      if (!reply.done || reply.error) begin
        fail($sformatf("PROB write %0d: done %0d pslverr %0d", index, reply.done, reply.error));
        return;
      end
    end
  endtask

  task automatic serve_update();
    int block;
    int mode;
    int polls;
    bit second;
    logic [31:0] status;
    logic [31:0] value;
    apb_reply_t reply;
    string note;
    block = update_block;
    update_request = 1'b0;
    mode = field(block, F_UPDATE_MODE, 3);
    second = flag(block, F_TABLE_B);
    case (mode)
      UPDATE_LATE: note = ", late, with results held";
      UPDATE_APB_RESET: note = ", broken by an APB reset";
      UPDATE_CORE_RESET: note = ", broken by a core reset";
      default: note = "";
    endcase
    $display("rdoq_tb: frame start at block %0d, table %s%s", block, second ? "B" : "A", note);
    if (mode == UPDATE_LATE) hold_results = 1'b1;
    pclk_cycles(1);

    // wait for the window
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status, "STATUS before the window");
      check_status_shape(status, "STATUS before the window");
      if (polls == 0 && flag(block, F_EXPECT_PENDING)) begin
        if (status[1:0] != 2'b10 || status[7:4] == 4'd0 || status[3])
          fail($sformatf("STATUS %h while earlier blocks walk, expected PENDING, a busy lane and IDLE 0", status));
        else idle_states_seen[IDLE_PENDING] = 1'b1;
      end
      polls++;
      if (status[0]) break;
      if (polls > 3000) begin
        fail("update window did not open");
        return;
      end
    end
    if (status[2]) fail($sformatf("STATUS %h: COMPLETE with the window just opened", status));
    $display("rdoq_tb: window open after %0d STATUS reads", polls);
    expect_idle(1'b0, IDLE_WINDOW, $sformatf("in the window of block %0d", block), value);

    if (mode == UPDATE_LATE) begin
      repeat (1500) @(posedge clk);
      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_WINDOW, ~STATUS_BUSY, "STATUS in a late window");
    end
    apb_check(1'b0, ADDR_POSITION, 0, 1'b0, 0, 32'hFFFF_FFFF, "POSITION at the window's opening");

    // CLOSE refused before the count is complete
    apb_check(1'b1, ADDR_CTRL, 1, 1'b1, 0, 0, "CLOSE at position 0");
    write_table(second, 0, 3);
    apb_check(1'b0, ADDR_POSITION, 0, 1'b0, 3, 32'hFFFF_FFFF, "POSITION after 3 words");

    if (mode == UPDATE_CORE_RESET) begin
      // Rewrite the table in force and cut it short with a core reset.
      write_table(second, 3, 500);
      fork
        apb_access(1'b1, ADDR_PROB, second ? table_b[500] : table_a[500], reply);
        begin
          repeat (7) @(posedge clk);
          reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
        end
      join
      probe_after_reset(1, 1'b0);
      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, 0, ~(STATUS_BUSY | STATUS_IDLE), "STATUS after a core reset in the window");
      apb_check(1'b0, ADDR_POSITION, 0, 1'b0, 0, 32'hFFFF_FFFF, "POSITION after a core reset in the window");
      apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after a core reset in the window");
      hold_block = MAX_BLOCKS;
      return;
    end

    if (mode == UPDATE_APB_RESET) begin
      // Break the update with an APB reset, then write every word again.
      write_table(second, 3, 700);
      fork
        apb_access(1'b1, ADDR_PROB, second ? table_b[700] : table_a[700], reply);
        begin
          repeat (3) @(posedge clk);
          reset_pulse(1'b0, 1'b1, 1'b0, 1'b0);
        end
      join
      probe_after_reset(2, 1'b1, 1'b0, 0);
      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_WINDOW, ~STATUS_BUSY, "STATUS after an APB reset in the window");
      apb_check(1'b1, ADDR_CTRL, 1, 1'b1, 0, 0, "CLOSE after an APB reset");
      apb_check(1'b0, ADDR_ERROR, 0, 1'b0, ERROR_SEQUENCE, 32'hFFFF_FFFF, "ERROR after a refused CLOSE");
      apb_check(1'b1, ADDR_ERROR, ERROR_SEQUENCE, 1'b0, 0, 0, "ERROR clear");
      $display("rdoq_tb: table writes restarted after the APB reset");
      write_table(second, 0, 3);
    end

    // the rest of the table
    if (mode == UPDATE_LATE) begin
      write_table(second, 3, 792);
      hold_results = 1'b0;
      write_table(second, 792, PROB_WORDS - 1);
    end else begin
      write_table(second, 3, PROB_WORDS - 1);
    end
    apb_check(1'b1, ADDR_CTRL, 1, 1'b1, 0, 0, "CLOSE at position 1583");
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_WINDOW, ~STATUS_BUSY, "STATUS at position 1583");
    write_table(second, PROB_WORDS - 1, PROB_WORDS);
    apb_check(1'b0, ADDR_POSITION, 0, 1'b0, PROB_WORDS, 32'hFFFF_FFFF, "POSITION after the table");
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_WINDOW | STATUS_COMPLETE, ~STATUS_BUSY, "STATUS after the table");

    // one word too many, then a write of 0 to CTRL
    apb_check(1'b1, ADDR_PROB, 32'h0101_0101, 1'b1, 0, 0, "PROB write after 1,584 words");
    apb_check(1'b0, ADDR_POSITION, 0, 1'b0, PROB_WORDS, 32'hFFFF_FFFF, "POSITION after a refused word");
    apb_read(ADDR_ERROR, value, "ERROR after a refused word");
    if (!value[2]) fail($sformatf("ERROR %h: SEQUENCE not set by refused writes", value));
    apb_check(1'b1, ADDR_ERROR, ERROR_SEQUENCE, 1'b0, 0, 0, "ERROR clear");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, value & ~ERROR_SEQUENCE, 32'hFFFF_FFFF, "ERROR after clearing SEQUENCE");
    apb_check(1'b1, ADDR_CTRL, 0, 1'b0, 0, 0, "CTRL write of 0");
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_WINDOW | STATUS_COMPLETE, ~STATUS_BUSY, "STATUS after CTRL 0");

    // close, then the window shut unless the next frame has already started
    close_started = 1'b1;
    apb_check(1'b1, ADDR_CTRL, 1, 1'b0, 0, 0, "CLOSE");
    apb_access(1'b0, ADDR_STATUS, 0, reply);
    if (hold_block == block && (reply.error || (reply.data & (STATUS_WINDOW | STATUS_PENDING)) != 0))
      fail($sformatf("STATUS %h (pslverr %0d) after CLOSE", reply.data, reply.error));
    hold_results = 1'b0;
  endtask

  // accesses right after a reset ends: kind 1 core, 2 APB, 3 both
  task automatic probe_after_reset(int kind, bit window_open, bit at_edge = 1'b0, int idle = -1);
    apb_reply_t reply;
    longint released;
    logic [31:0] expected;
    logic [31:0] mask;
    if (!at_edge) pclk_step();
    released = pclk_cycle;
    apb_wait_limit = 16;
    apb_access(1'b0, ADDR_STATUS, 0, reply);
    apb_wait_limit = 12;
    expected = window_open ? STATUS_WINDOW : 0;
    mask = ~(STATUS_BUSY | STATUS_COMPLETE | STATUS_IDLE);
    if (idle >= 0) begin
      if (idle == 1) expected = expected | STATUS_IDLE;
      mask = mask | STATUS_IDLE;
    end
    if (!reply.done) fail("access in the first cycle after a reset was dropped");
    else if (kind == 2 && reply.error) fail("access in the first cycle after an APB reset ended with apb_pslverr");
    else if (!reply.error && ((reply.data ^ expected) & mask) != 0)
      fail($sformatf("STATUS %h in the first cycle after a reset, expected %h under mask %h", reply.data, expected, mask));
    while (pclk_cycle < released + 4) pclk_step();
    apb_check(1'b0, ADDR_POSITION, 0, 1'b0, 0, 32'hFFFF_FFFF, "POSITION from the fifth cycle after a reset");
  endtask

  // requests from the driver while a segment runs
  bit poll_status;
  bit watch_stall = 1'b0;

  // registers and bus state of a stuck run
  initial begin : diagnose
    apb_reply_t reply;
    wait (stuck === 1'b1);
    $display("rdoq_tb: stuck with block %0d offered (beat %0d), %0d of %0d result beats, coef_ready %0d res_valid %0d res_ready %0d",
             offered_block, offered_beat, res_ptr, results_available, coef_ready, res_valid, res_ready);
    fork
      begin
        wait (apb_request == 1'b0);
        pclk_step();
        apb_access(1'b0, ADDR_STATUS, 0, reply);
        $display("rdoq_tb: STATUS %h (pslverr %0d)", reply.data, reply.error);
        apb_access(1'b0, ADDR_ERROR, 0, reply);
        $display("rdoq_tb: ERROR %h (pslverr %0d)", reply.data, reply.error);
        apb_access(1'b0, ADDR_POSITION, 0, reply);
        $display("rdoq_tb: POSITION %h (pslverr %0d)", reply.data, reply.error);
      end
      #2000;
    join_any
    $finish;
  end

  // release held results once the coefficient bus has stalled behind them
  initial begin : stall_watch
    apb_reply_t reply;
    forever begin
      wait (watch_stall === 1'b1);
      wait (coef_stall > 400 || driver_next >= driver_limit);
      if (coef_stall <= 400) begin
        fail("the coefficient bus never stalled behind held results");
      end else begin
        $display("rdoq_tb: bus stalled with %0d blocks taken", driver_next);
        #(APB_DRIVE_DELAY);
        apb_access(1'b0, ADDR_STATUS, 0, reply);
        if (!reply.done || reply.error || reply.data[5:4] != 2'b11 || reply.data[3] || reply.data[1:0] != 2'b00)
          fail($sformatf("STATUS %h with both lanes full, expected both BUSY bits and IDLE 0", reply.data));
      end
      hold_results = 1'b0;
      ready_policy = 3;
      repeat (3000) @(posedge clk);
      ready_policy = 2;
      watch_stall = 1'b0;
    end
  end

  task automatic serve_requests();
    apb_reply_t reply;
    logic [31:0] status;
    if (idle_request) serve_idle_request();
    else if (update_request) serve_update();
    else if (error_request) serve_error_check();
    else if (probe_request) begin
      probe_request = 1'b0;
      probe_after_reset(probe_kind, 1'b0, 1'b1);
      if (probe_kind[0]) apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after a core reset");

      // The source waits after a core reset, and an APB reset keeps the blocks in flight.
      if (probe_idle) begin
        case (probe_kind)
          1: expect_idle(1'b1, IDLE_CORE_RESET, idle_state_name(IDLE_CORE_RESET), status);
          2: expect_idle(1'b0, IDLE_APB_RESET, idle_state_name(IDLE_APB_RESET), status);
          default: expect_idle(1'b1, IDLE_BOTH_RESETS, idle_state_name(IDLE_BOTH_RESETS), status);
        endcase
        probe_idle = 1'b0;
      end
      probe_busy = 1'b0;
    end else if (poll_status && presetn && apb_since_q > 6 && pclk_cycle % 16 == 0) begin
      apb_access(1'b0, ADDR_STATUS, 0, reply);
      if (reply.done && reply.error) fail("STATUS in traffic ended with apb_pslverr");
      if (reply.done) check_status_shape(reply.data, "STATUS in traffic");
    end else begin
      pclk_step();
    end
  endtask

  int segment_start;

  task automatic run_segment(output int first, output int last);
    int stop;
    stop = segment_start + 1;
    while (stop < block_count && !flag(stop, F_PAUSE)) stop++;
    first = segment_start;
    last = stop - 1;
    $display("rdoq_tb: blocks %0d to %0d", first, last);
    driver_limit = stop;
    pclk_step();
    while (driver_next < stop || driver_busy || res_ptr != results_available || rebase_request
           || update_request || error_request || probe_request || idle_request || !rst_n)
      serve_requests();
    segment_start = stop;
  endtask

  // stop the producer, read STATUS until IDLE, then reset the core
  task automatic run_segment_drained(output int first, output int last);
    int stop;
    int polls;
    int outstanding;
    logic [31:0] status;
    stop = segment_start + 1;
    while (stop < block_count && !flag(stop, F_PAUSE)) stop++;
    first = segment_start;
    last = stop - 1;
    $display("rdoq_tb: blocks %0d to %0d, then a drain and a core reset", first, last);
    driver_limit = stop;
    pclk_step();
    while (driver_next < stop || driver_busy || rebase_request || update_request || error_request || probe_request
           || idle_request || !rst_n)
      serve_requests();

    // producer stopped, results still taken
    outstanding = results_available - res_ptr;
    $display("rdoq_tb: producer stopped with %0d result beats to come", outstanding);
    if (outstanding == 0) fail("nothing in flight when the producer stopped");
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, "STATUS while draining");
      polls++;
    end while (!status[3] && polls < 200);
    if (!status[3]) begin
      fail("IDLE still 0 after 200 STATUS reads with the producer stopped");
    end else begin
      $display("rdoq_tb: IDLE 1 after %0d STATUS reads", polls);
      if (res_ptr != block_result_start[stop])
        fail($sformatf("IDLE read 1 with %0d result beats of fully taken blocks still to come",
                       block_result_start[stop] - res_ptr));
      else idle_states_seen[IDLE_DRAIN] = 1'b1;
    end

    // nothing left for the reset to lose
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    probe_after_reset(1, 1'b0, 1'b0, 1);
    segment_start = stop;
  endtask

  task automatic run_segment_quiet();
    int first;
    int last;
    run_segment(first, last);
  endtask

  // registers at rest
  task automatic check_registers_idle();
    apb_reply_t reply;
    $display("rdoq_tb: registers at rest");
    apb_access(1'b0, ADDR_ID, 0, reply);
    if (!reply.done || reply.error || reply.data != ID_VALUE || reply.waits != 0)
      fail($sformatf("ID: pslverr %0d data %h after %0d wait states", reply.error, reply.data, reply.waits));
    apb_check(1'b0, ADDR_ID, 0, 1'b0, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_check(1'b0, ADDR_ID | 12'h3, 0, 1'b0, ID_VALUE, 32'hFFFF_FFFF, "ID with low address bits");
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS at rest");
    apb_check(1'b0, ADDR_STATUS | 12'h2, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS with low address bits");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR at rest");
    apb_check(1'b0, ADDR_CTRL, 0, 1'b0, 0, 32'hFFFF_FFFF, "CTRL reads 0");
    apb_check(1'b0, ADDR_PROB, 0, 1'b0, 0, 32'hFFFF_FFFF, "PROB reads 0");
    foreach (bad_offsets[index]) begin
      apb_check(1'b0, bad_offsets[index], 0, 1'b1, 0, 0, $sformatf("read of offset %h", bad_offsets[index]));
      apb_check(1'b1, bad_offsets[index], 32'hFFFF_FFFF, 1'b1, 0, 0, $sformatf("write of offset %h", bad_offsets[index]));
    end
    apb_check(1'b1, ADDR_ID, 0, 1'b1, 0, 0, "write to ID");
    apb_check(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, 0, 0, "write to STATUS");
    apb_check(1'b1, ADDR_POSITION, 32'hFFFF_FFFF, 1'b1, 0, 0, "write to POSITION");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after refused writes");
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS after refused writes");

    // sequence errors outside the window
    apb_check(1'b1, ADDR_PROB, 32'h8080_8080, 1'b1, 0, 0, "PROB write outside the window");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, ERROR_SEQUENCE, 32'hFFFF_FFFF, "ERROR after a PROB write outside the window");
    apb_check(1'b1, ADDR_ERROR, ERROR_FRAME | ERROR_CODE, 1'b0, 0, 0, "ERROR clear of other bits");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, ERROR_SEQUENCE, 32'hFFFF_FFFF, "ERROR keeps SEQUENCE");
    apb_check(1'b1, ADDR_ERROR, ERROR_SEQUENCE, 1'b0, 0, 0, "ERROR clear");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR cleared");
    apb_check(1'b1, ADDR_CTRL, 1, 1'b1, 0, 0, "CLOSE outside the window");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, ERROR_SEQUENCE, 32'hFFFF_FFFF, "ERROR after CLOSE outside the window");
    apb_check(1'b1, ADDR_ERROR, 32'hFFFF_FFFF, 1'b0, 0, 0, "ERROR clear of all bits");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR cleared");
    apb_check(1'b1, ADDR_CTRL, 0, 1'b0, 0, 0, "CTRL write of 0 outside the window");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after CTRL 0");
  endtask

  // a reset in each cycle of an access that crosses to the core
  task automatic reset_sweep(bit core, bit apb, int cycles);
    apb_reply_t reply;
    string what;
    logic [11:0] addr;
    bit write;
    int kind;
    kind = {30'd0, apb, core};
    if (core && apb) what = "both resets";
    else if (core) what = "core reset";
    else what = "APB reset";
    $display("rdoq_tb: %s in each of %0d cycles of a crossing access", what, cycles);
    for (int offset = 0; offset < cycles; offset++) begin
      case (offset % 5)
        0: begin addr = ADDR_STATUS; write = 1'b0; end
        1: begin addr = ADDR_PROB; write = 1'b1; end
        2: begin addr = ADDR_POSITION; write = 1'b0; end
        3: begin addr = ADDR_ERROR; write = 1'b0; end
        default: begin addr = core ? ADDR_ID : ADDR_CTRL; write = 1'b0; end
      endcase

      // APB reset keeps ERROR, so set SEQUENCE first and look for it afterwards
      if (!core) apb_check(1'b1, ADDR_PROB, 0, 1'b1, 0, 0, "PROB write outside the window");
      pclk_step();
      fork
        apb_access(write, addr, 32'h1234_5678, reply);
        begin
          repeat (offset) @(posedge clk);
          reset_pulse(core, apb, 1'b0, 1'b0);
        end
      join
      if (addr == ADDR_ID && reply.done && (reply.error || reply.data != ID_VALUE || reply.waits != 0))
        fail($sformatf("ID during a core reset: pslverr %0d data %h waits %0d", reply.error, reply.data, reply.waits));
      if (core && !apb && !reply.done) fail($sformatf("access to %h dropped by a core reset", addr));
      if (reply.done && !reply.error && !write) begin
        if (addr == ADDR_STATUS && (reply.data & ~(STATUS_BUSY | STATUS_COMPLETE)) != STATUS_IDLE)
          fail($sformatf("STATUS %h around a reset", reply.data));
        if (addr == ADDR_POSITION && reply.data != 0 && reply.data != PROB_WORDS)
          fail($sformatf("POSITION %h around a reset", reply.data));
      end
      if (addr == ADDR_PROB && reply.done && !reply.error) fail("PROB write outside the window accepted");

      probe_after_reset(kind, 1'b0, 1'b0, 1);
      apb_check(1'b0, ADDR_ERROR, 0, 1'b0, core ? 0 : ERROR_SEQUENCE, 32'hFFFF_FFFF,
                $sformatf("ERROR after a reset at offset %0d", offset));
      if (!core) apb_check(1'b1, ADDR_ERROR, ERROR_SEQUENCE, 1'b0, 0, 0, "ERROR clear");
    end
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS after the sweep");
  endtask

  // the two resets overlapping with an offset
  task automatic staggered_resets();
    $display("rdoq_tb: staggered resets");
    for (int order = 0; order < 4; order++) begin
      @(posedge clk);
      #0.3;
      if (order[0]) presetn = 1'b0;
      else rst_n = 1'b0;
      core_epoch++;
      #((2.0 + order) * pclk_period);
      if (order[0]) rst_n = 1'b0;
      else presetn = 1'b0;
      #(4.0 * pclk_period);
      if (order[1]) presetn = 1'b1;
      else rst_n = 1'b1;
      #(1.5 * pclk_period);
      if (order[1]) rst_n = 1'b1;
      else presetn = 1'b1;
      probe_after_reset(3, 1'b0, 1'b0, 1);
      apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR after staggered resets");
      apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS after staggered resets");
    end
  endtask

  task automatic print_figure(string name, int divisor_lanes, output int permille);
    longint window;
    window = last_result_cycle - first_beat_cycle + 1;
    permille = window > 0 ? int'(1000 * measured_positions / (divisor_lanes * window)) : 0;
    $display("rdoq_tb: %0d positions in %0d cycles from the first beat taken to the last result beat",
             measured_positions, window);
    $display("rdoq_tb: coefficient bus stalled in %0d cycles, result bus idle in %0d", measured_input_stalls,
             measured_output_idle);
    $display("FIGURE %s %0d", name, permille);
  endtask

  task automatic start_measure();
    first_beat_cycle = -1;
    last_result_cycle = -1;
    measured_positions = 0;
    measured_input_stalls = 0;
    measured_output_idle = 0;
    measure = 1'b1;
  endtask

  // the runs
  initial begin : main
    int permille;
    int first;
    int last;
    string base;
    string cases;

    // defaults, set before anything reads them
    rst_n = 1'b0;
    presetn = 1'b0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    failures = 0;
    max_failures = 1;
    cycle = 0;
    pclk_cycle = 0;
    core_low_q = 0;
    core_since_q = 0;
    core_effective_q = 1'b0;
    core_acted = 1'b0;
    apb_low_q = 0;
    apb_since_q = 0;
    apb_effective_q = 1'b0;
    apb_acted = 1'b0;
    pclk_core_low_q = 0;
    core_epoch = 0;
    rebase_request = 1'b0;
    rebase_block = 0;
    hold_block = MAX_BLOCKS;
    close_started = 1'b0;
    update_request = 1'b0;
    update_block = 0;
    error_request = 1'b0;
    error_block = 0;
    probe_request = 1'b0;
    probe_busy = 1'b0;
    probe_kind = 0;
    ready_policy = 0;
    hold_results = 1'b0;
    hold_from_result = -1;
    measure = 1'b0;
    check_bubbles = 1'b0;
    bubble_skip = 0;
    res_ptr = 0;
    results_available = 0;
    res_block = 0;
    prev_res_valid = 1'b0;
    prev_res_ready = 1'b0;
    prev_res_data = '0;
    expect_more = 1'b0;
    ready_seen = 1'b0;
    first_beat_cycle = -1;
    last_result_cycle = -1;
    measured_positions = 0;
    measured_input_stalls = 0;
    measured_output_idle = 0;
    steady_from = -1;
    steady_to = -1;
    steady_start = 0;
    steady_end = 0;
    last_progress = 0;
    coef_stall = 0;
    apb_done_count = 0;
    apb_done_seen = 0;
    apb_wait_limit = 12;
    poll_status = 1'b0;
    idle_expected = -1;
    idle_steady_from = 0;
    coef_taken_count = 0;
    res_offered_count = 0;
    idle_states_seen = '0;
    idle_states_wanted = '0;
    idle_walk_checks = 1'b0;
    idle_frame_checks = 1'b0;
    idle_reset_block = MAX_BLOCKS;
    idle_stray_done = 1'b0;
    idle_judged = 0;
    segment_start = 0;
    driver_random = 32'h2545_f491;
    sink_random = 32'h9e37_79b9;
    apb_random = 32'h7f4a_7c15;
    bad_offsets = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};

    // case files
    test = "sizes";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_failures=%d", max_failures));
    trace = $test$plusargs("trace");
    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    base = {cases, "/", test};
    $readmemh({base, ".blocks.hex"}, block_info);
    block_count = int'(block_info[0][31:0]);
    beat_count = int'(block_info[0][63:32]);
    result_count = int'(block_info[0][95:64]);
    if (block_count < 1 || block_count > MAX_BLOCKS || beat_count > MAX_BEATS || result_count > MAX_RESULTS) begin
      $display("BENCH FAIL: no usable case files for test %s", test);
      $finish;
    end
    $readmemh({base, ".words.hex"}, beat_words, 0, beat_count - 1);
    $readmemh({base, ".results.hex"}, result_beats, 0, result_count - 1);
    $readmemh({cases, "/table_a.hex"}, table_a);
    $readmemh({cases, "/table_b.hex"}, table_b);
    block_beat_start[0] = 0;
    block_result_start[0] = 0;
    frame_blocks = 0;
    for (int block = 0; block < block_count; block++) begin
      block_beat_start[block + 1] = block_beat_start[block] + sent_beats(block);
      block_result_start[block + 1] = block_result_start[block] + (flag(block, F_ORPHAN) ? 0 : block_positions(block) / 2);
      if (flag(block, F_FRAME) && !flag(block, F_ORPHAN)) frame_blocks++;
    end
    if (block_beat_start[block_count] != beat_count || block_result_start[block_count] != result_count) begin
      $display("BENCH FAIL: case files for test %s disagree with their header", test);
      $finish;
    end
    cycle_limit = 400000 + 40 * longint'(beat_count) + 150000 * longint'(frame_blocks);

    // IDLE reads that each run must make
    idle_states_wanted[IDLE_WINDOW] = 1'b1;
    case (test)
      "sizes": begin
        idle_states_wanted[IDLE_PARTIAL] = 1'b1;
        idle_states_wanted[IDLE_LANE0] = 1'b1;
        idle_states_wanted[IDLE_LANE1] = 1'b1;
        idle_states_wanted[IDLE_HELD_RESULT] = 1'b1;
        idle_states_wanted[IDLE_AFTER_LAST] = 1'b1;
      end
      "update_beats": idle_states_wanted[IDLE_PENDING] = 1'b1;
      "core_reset": begin
        idle_states_wanted[IDLE_CORE_RESET] = 1'b1;
        idle_states_wanted[IDLE_DRAIN] = 1'b1;
      end
      "apb_reset": idle_states_wanted[IDLE_APB_RESET] = 1'b1;
      "both_resets": idle_states_wanted[IDLE_BOTH_RESETS] = 1'b1;
      "framing": begin
        idle_states_wanted[IDLE_PADDED] = 1'b1;
        idle_states_wanted[IDLE_STRAY] = 1'b1;
        idle_frame_checks = 1'b1;
      end
      default: ;
    endcase
    if (test == "core_reset" || test == "apb_reset" || test == "both_resets")
      for (int block = block_count - 1; block >= 0; block--)
        if (field(block, F_RESET_KIND, 2) != 0) idle_reset_block = block;
    $display("rdoq_tb: test %s, %0d blocks, %0d beats, %0d result beats, clk %0.4f ns",
             test, block_count, beat_count, result_count, clk_period);

    // both resets at their minimum length, longer in some runs
    if (test == "tables" || test == "framing") #(11.0 * pclk_period);
    else #(4.0 * pclk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    pclk_step();

    // one segment of blocks after another, with the run's own steps between them
    for (int segment = 0; segment_start < block_count; segment++) begin
      bit registers;
      bit sweep_core;
      bit sweep_apb;
      bit stagger;
      bit measured;
      registers = 1'b0;
      sweep_core = 1'b0;
      sweep_apb = 1'b0;
      stagger = 1'b0;
      measured = 1'b0;
      case (test)
        "sizes": begin
          idle_walk_checks = segment == 0;
          if (segment == 1) ready_policy = 1;
        end
        "backpressure": begin
          if (segment == 1) begin
            $display("rdoq_tb: results held until the coefficient bus stalls");
            hold_results = 1'b1;
            watch_stall = 1'b1;
          end
          if (segment == 2) ready_policy = 2;
        end
        "tables": begin
          registers = segment == 1;
          if (segment == 1) ready_policy = 1;
        end
        "update_beats": ready_policy = 1;
        "core_reset": begin
          ready_policy = 1;
          sweep_core = segment == 1;
        end
        "apb_reset": begin
          ready_policy = 1;
          poll_status = segment == 0;
          sweep_apb = segment == 1;
        end
        "both_resets": begin
          ready_policy = 1;
          sweep_core = segment == 1;
          sweep_apb = segment == 1;
          stagger = segment == 2;
        end
        "framing": ready_policy = 2;
        "ring_wrap", "saturation", "workload": begin
          measured = segment == 1;
          if (test == "saturation") ready_policy = 1;
        end
        "small_blocks": begin
          measured = segment == 1;
          check_bubbles = segment == 1;
          bubble_skip = 4;
        end
        default: begin
          $display("BENCH FAIL: unknown test %s", test);
          $finish;
        end
      endcase

      if (registers) check_registers_idle();
      if (sweep_core || sweep_apb) reset_sweep(sweep_core, sweep_apb, 130);
      if (stagger) staggered_resets();
      if (measured) start_measure();
      if (measured && test == "ring_wrap") begin
        int repeats;
        repeats = 0;
        for (int block = segment_start; block < block_count && !(block > segment_start && flag(block, F_PAUSE)); block++)
          if (field(block, 0, 2) == 3) begin
            if (repeats == 1) steady_from = block_result_start[block];
            steady_to = block_result_start[block];
            repeats++;
          end
      end
      if (test == "core_reset" && segment == 0) run_segment_drained(first, last);
      else run_segment(first, last);
      check_bubbles = 1'b0;
      if (measured) begin
        measure = 1'b0;
        if (test == "workload") begin
          $display("rdoq_tb: sustained workload of %0d blocks", last - first + 1);
          print_figure("lane_step_permille", 2, permille);
        end else begin
          print_figure({test, "_lane_step_permille"}, 2, permille);
        end
        if (test == "ring_wrap") begin
          // Judge the repeats between the first and the last, where the lanes neither fill nor drain.
          permille = int'(1000 * longint'(steady_to - steady_from) / (steady_end - steady_start));
          $display("rdoq_tb: %0d result beats in %0d cycles between the first repeat's last result and the next to last repeat's",
                   steady_to - steady_from, steady_end - steady_start);
          $display("FIGURE ring_wrap_steady_permille %0d", permille);
          if (permille < 850)
            fail($sformatf("one 32x32 and 64 4x4 blocks at %0d permille of two lanes in steady state, below 850", permille));
        end
      end
    end

    // nothing more on the result bus, and the block at rest
    if (segment_start != block_count) fail($sformatf("test script ended at block %0d of %0d", segment_start, block_count));
    ready_policy = 0;
    repeat (400) @(posedge clk);
    apb_check(1'b0, ADDR_STATUS, 0, 1'b0, STATUS_IDLE, ~STATUS_COMPLETE, "STATUS at the end");
    apb_check(1'b0, ADDR_ERROR, 0, 1'b0, 0, 32'hFFFF_FFFF, "ERROR at the end");
    if (res_ptr != result_count && res_ptr != results_available) fail("results missing at the end");
    for (int state = 0; state < IDLE_STATES; state++)
      if (idle_states_wanted[state] && !idle_states_seen[state]) fail($sformatf("IDLE never read %s", idle_state_name(state)));
    $display("rdoq_tb: %0d result beats checked, %0d APB transfers, %0d cycles", res_ptr, apb_done_count, cycle);
    $display("rdoq_tb: %0d STATUS reads judged against the blocks in flight", idle_judged);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule

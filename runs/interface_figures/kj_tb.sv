// Window and error timing bench
module kj_tb;
  timeunit 1ns;
  timeprecision 100fs;

  parameter int LANES = 2;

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
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  rdoq #(.LANES(LANES)) dut (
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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks as the project bench runs them
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1417;
    forever begin
      pclk = ~pclk;
      #5.0015;
    end
  end

  // preload the cost SRAMs, since no table update runs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_costs
    initial begin
      for (int row = 0; row < 256; row++) begin
        dut.g_lane[lane].u_lane.u_cost_a.u_macro.rows[row] = {16{16'h0123}};
        dut.g_lane[lane].u_lane.u_cost_b.u_macro.rows[row] = {16{16'h0123}};
      end
    end
  end

  // edge count: the value seen at a falling edge is the last rising edge
  longint cycle = 0;
  always @(posedge clk) cycle++;

  // events, as the edge after which each holds
  int beat_tag;
  longint taken_edge [int];
  longint result_index;
  longint result_target;
  longint first_result_edge;
  longint window_edge;
  longint frame_edge;
  longint code_edge;
  longint frame_event_edge;
  longint code_event_edge;
  longint done_edge [4];
  int done_count;

  longint origin;

  task automatic clear_events();
    origin = cycle;
    taken_edge.delete();
    result_index = 0;
    result_target = -1;
    first_result_edge = -1;
    window_edge = -1;
    frame_edge = -1;
    code_edge = -1;
    frame_event_edge = -1;
    code_event_edge = -1;
    done_count = 0;
  endtask

  always @(negedge clk) begin
    if (rst_n && dut.rst === 1'b0) begin
      if (coef_valid && coef_ready) taken_edge[beat_tag] = cycle + 1;
      if (res_valid && result_index == result_target && first_result_edge < 0) first_result_edge = cycle;
      if (res_valid && res_ready) result_index++;
      if (dut.window_open && window_edge < 0) window_edge = cycle;
      if (dut.u_core_registers.error_bits[0] && frame_edge < 0) frame_edge = cycle;
      if (dut.u_core_registers.error_bits[1] && code_edge < 0) code_edge = cycle;
      if (dut.frame_error && frame_event_edge < 0) frame_event_edge = cycle;
      if (dut.code_error && code_event_edge < 0) code_event_edge = cycle;
    end
  end

  // last walk decisions, each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_done
    always @(negedge clk) begin
      if (rst_n && dut.g_lane[lane].u_lane.u_trellis.block_done) begin
        done_edge[lane] = cycle;
      end
    end
  end

  // beats
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] descriptor(int size, bit start, bit frame, bit unused);
    logic [63:0] value;
    value = '0;
    value[1:0] = 2'(size);
    value[4] = start;
    value[5] = frame;
    value[7:6] = 2'd1;
    value[23:8] = 16'd300;
    value[34:24] = unused ? 11'd0 : 11'd20;
    value[45:35] = 11'd24;
    return value;
  endfunction

  function automatic logic [31:0] word();
    logic [31:0] value;
    logic [31:0] draw;
    draw = next_random();
    value[15:0] = 16'(int'(draw[2:0]) - 3);
    value[27:16] = 12'(draw[12:8]);
    value[31:28] = 4'(draw[15:13] % 6);
    return value;
  endfunction

  // Offer one beat and wait until it is taken
  task automatic send_beat(int tag, logic [63:0] words, logic [63:0] info);
    beat_tag = tag;
    coef_data = {info, words};
    coef_valid = 1'b1;
    do @(posedge clk); while (!coef_ready);
    #0.1;
    coef_valid = 1'b0;
  endtask

  // Send a block, or its first beats only; tags are block * 1024 + beat
  task automatic send_block(int block, int size, int beats, bit frame, bit unused);
    int total;
    total = (16 << (2 * size)) / 2;
    if (beats < 0) beats = total;
    for (int beat = 0; beat < beats; beat++)
      send_beat(block * 1024 + beat, {word(), word()}, descriptor(size, beat == 0, frame && beat == 0, unused));
  endtask

  // Offer a frame-start beat so that it is taken at a given edge
  task automatic send_frame_at(int block, longint at_edge);
    while (cycle < at_edge - 1) @(posedge clk);
    #0.1;
    send_beat(block * 1024, {word(), word()}, descriptor(0, 1'b1, 1'b1, 1'b0));
  endtask

  task automatic core_reset();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    coef_valid = 1'b0;
    repeat (60) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;
    clear_events();
  endtask

  function automatic int beats_of(int size);
    return (16 << (2 * size)) / 2;
  endfunction

  // earlier blocks of each window case
  int sizes [5][$] = '{'{0}, '{3, 0}, '{1, 1, 2}, '{2, 0, 0, 0}, '{0, 3}};

  // Run one window case with the frame beat at a given edge, or behind the blocks when at_edge is 0
  task automatic window_case(int case_number, longint at_edge, bit hold_results, output longint result_edge,
                             output longint open_edge, output longint frame_taken, output longint last_done);
    int first_result;
    core_reset();
    res_ready = !hold_results;
    first_result = 0;
    for (int block = 0; block < sizes[case_number].size(); block++) begin
      if (block == sizes[case_number].size() - 1) result_target = first_result;
      send_block(block, sizes[case_number][block], -1, 1'b0, 1'b0);
      first_result += beats_of(sizes[case_number][block]);
    end
    if (hold_results) fork
      begin
        repeat (300) @(posedge clk);
        #0.1;
        res_ready = 1'b1;
      end
    join_none
    if (at_edge == 0) send_frame_at(99, cycle + 1);
    else send_frame_at(99, origin + at_edge);
    while (window_edge < 0 || first_result_edge < 0) @(posedge clk);
    repeat (4) @(posedge clk);
    result_edge = first_result_edge - origin;
    open_edge = window_edge - origin;
    frame_taken = taken_edge[99 * 1024] - origin;
    last_done = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (done_edge[lane] - origin > last_done) last_done = done_edge[lane] - origin;
    disable fork;
  endtask

  // One framing or code case after a reset
  longint worst_frame = -1000;
  longint best_frame = 1000;
  longint least_margin = 1000000;

  task automatic report_frame(string name, int tag);
    longint taken;
    taken = taken_edge[tag];
    $display("J %s: offending beat taken at edge %0d, frame_error at %0d, ERROR.FRAME at %0d, J = %0d",
             name, taken, frame_event_edge, frame_edge, frame_edge - taken);
    if (frame_edge - taken > worst_frame) worst_frame = frame_edge - taken;
    if (frame_edge - taken < best_frame) best_frame = frame_edge - taken;
  endtask

  task automatic report_code(string name, int tag);
    longint taken;
    taken = taken_edge[tag];
    while (first_result_edge < 0) @(posedge clk);
    $display("CODE %s: first beat taken at edge %0d, code_error at %0d, ERROR.CODE at %0d, first result offered at %0d, margin %0d",
             name, taken, code_event_edge, code_edge, first_result_edge, first_result_edge - code_edge);
    if (code_edge < 0 || first_result_edge - code_edge < 1) $display("KJ FAIL: ERROR.CODE not set before the first result");
    if (first_result_edge - code_edge < least_margin) least_margin = first_result_edge - code_edge;
  endtask

  initial begin : main
    longint result_edge;
    longint open_edge;
    longint frame_taken;
    longint last_done;
    longint worst_k;
    int first_result;

    rst_n = 1'b0;
    presetn = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    res_ready = 1'b1;
    beat_tag = -1;
    clear_events();
    #60;
    presetn = 1'b1;
    $display("kj_tb: LANES %0d", LANES);

    // window: frame beat behind the blocks, then taken at edges around the first result
    worst_k = -100000;
    for (int case_number = 0; case_number < 5; case_number++) begin
      for (int held = 0; held < 2; held++) begin
        longint base;
        window_case(case_number, 0, held, result_edge, open_edge, frame_taken, last_done);
        $display("K case %0d held %0d: frame beat at %0d behind the blocks, last decision %0d, first result %0d, window %0d, K = %0d",
                 case_number, held, frame_taken, last_done, result_edge, open_edge, open_edge - result_edge);
        base = result_edge;
        for (longint at_edge = base - 12; at_edge <= base + 3; at_edge++) begin
          window_case(case_number, at_edge, held, result_edge, open_edge, frame_taken, last_done);
          if (result_edge != base) $display("KJ FAIL: first result moved from %0d to %0d", base, result_edge);
          $display("K case %0d held %0d: frame beat at R%+0d, window at R%+0d, K = %0d, last decision at R%+0d",
                   case_number, held, frame_taken - result_edge, open_edge - result_edge, open_edge - result_edge,
                   last_done - result_edge);
          if (frame_taken <= result_edge && open_edge - result_edge > worst_k) worst_k = open_edge - result_edge;
          if (open_edge != (frame_taken + 6 > last_done + 2 ? frame_taken + 6 : last_done + 2))
            $display("KJ NOTE: window at %0d, not max(H + 6, D + 2)", open_edge);
        end
      end
    end
    $display("K largest with the frame beat taken by the first result: %0d", worst_k);

    // misplaced starts and stray beats
    core_reset();
    send_beat(0, '0, descriptor(0, 1'b0, 1'b0, 1'b0));
    repeat (20) @(posedge clk);
    report_frame("stray beat at rest", 0);
    for (int size = 0; size < 4; size++) begin
      int cuts [3];
      cuts = '{1, beats_of(size) / 2, beats_of(size) - 1};
      for (int cut = 0; cut < 3; cut++) begin
        core_reset();
        send_block(0, 3, -1, 1'b0, 1'b0);
        send_block(1, size, cuts[cut], 1'b0, 1'b0);
        send_block(2, 0, -1, 1'b0, 1'b0);
        repeat (20) @(posedge clk);
        report_frame($sformatf("size %0d cut at beat %0d", size, cuts[cut]), 2 * 1024);
      end
    end
    core_reset();
    send_block(0, 1, -1, 1'b0, 1'b0);
    send_beat(1 * 1024, '0, descriptor(0, 1'b0, 1'b0, 1'b0));
    repeat (20) @(posedge clk);
    report_frame("stray beat after a block", 1 * 1024);

    // a misplaced start while the bus stalls on full rings
    core_reset();
    res_ready = 1'b0;
    fork
      begin
        repeat (4000) @(posedge clk);
        #0.1;
        res_ready = 1'b1;
      end
    join_none
    for (int block = 0; block < 6; block++) send_block(block, 3, -1, 1'b0, 1'b0);
    send_block(6, 2, 5, 1'b0, 1'b0);
    send_block(7, 0, -1, 1'b0, 1'b0);
    wait (res_ready);
    repeat (20) @(posedge clk);
    report_frame("start behind full rings", 7 * 1024);
    res_ready = 1'b1;
    $display("J over the cases: %0d to %0d", best_frame, worst_frame);

    // unused codes: each size alone, behind a 32x32 block, and as an interrupting block
    for (int size = 0; size < 4; size++) begin
      core_reset();
      result_target = 0;
      send_block(0, size, -1, 1'b0, 1'b1);
      report_code($sformatf("size %0d alone", size), 0);
    end
    core_reset();
    result_target = beats_of(3);
    send_block(0, 3, -1, 1'b0, 1'b0);
    send_block(1, 0, -1, 1'b0, 1'b1);
    report_code("4x4 behind a 32x32 block", 1 * 1024);
    for (int cut = 1; cut < 8; cut += 3) begin
      core_reset();
      result_target = 0;
      send_block(0, 0, cut, 1'b0, 1'b1);
      send_block(1, 0, -1, 1'b0, 1'b0);
      report_code($sformatf("4x4 cut at beat %0d, padded", cut), 0);
      core_reset();
      result_target = beats_of(0);
      send_block(0, 0, cut, 1'b0, 1'b0);
      send_block(1, 0, -1, 1'b0, 1'b1);
      report_code($sformatf("4x4 interrupting at beat %0d", cut), 1 * 1024);
    end
    $display("CODE least margin: %0d", least_margin);
    $display("kj_tb: done");
    $finish;
  end

endmodule

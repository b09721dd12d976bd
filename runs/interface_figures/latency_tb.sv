// Latency sweep bench
module latency_tb;
  timeunit 1ns;
  timeprecision 100fs;

  parameter int LANES = 2;

  localparam int MAX_LATER = 8;
  localparam real PERIOD = 1.0;
  localparam real DRIVE_DELAY = 0.1;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] coef_data;
  logic         res_valid;
  logic         res_ready;
  logic [95:0]  res_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  rdoq #(
    .LANES(LANES)
  ) dut (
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
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1417;
    forever #5.0 pclk = ~pclk;
  end

  // Count edges. The values seen at a falling edge are those that the next
  // rising edge samples, so they belong to edge cycle + 1.
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // scenario
  int unloaded_size;
  int later_count;
  int later_size [MAX_LATER];
  int later_offset [MAX_LATER];
  int later_gap_beat [MAX_LATER];
  int later_gap [MAX_LATER];
  int expected_results;

  // measurement
  longint last_beat_edge;
  longint first_result_edge;
  longint later_first_edge [MAX_LATER];
  int     later_lane [MAX_LATER];
  int     results_seen;
  int     pushes_seen;
  bit     measuring;
  bit     unloaded_done;
  int     beats_taken;

  // lane 0 traceback and trellis events, in edges after the last beat
  longint done_edge;
  longint coef_request_edge;
  longint coef_grant_edge;
  longint survivor_request_edge;
  longint survivor_grant_edge;
  longint fire_edge;
  longint walk_first_edge;
  longint walk_last_edge;

  function automatic int positions(int size);
    return 16 << (2 * size);
  endfunction

  function automatic logic [127:0] beat_of(int size, int beat, int seed);
    logic [63:0] descriptor;
    logic [31:0] even_word;
    logic [31:0] odd_word;
    descriptor = '0;
    descriptor[1:0] = 2'(size);
    descriptor[4] = beat == 0;
    descriptor[23:8] = 16'd300;
    descriptor[34:24] = 11'd20;
    descriptor[45:35] = 11'd24;
    even_word = {4'(beat % 3), 12'(seed), 16'((beat * 7 + seed) % 5)};
    odd_word = {4'(beat % 2), 12'(seed + 1), 16'((beat * 3 + seed) % 4)};
    return {descriptor, odd_word, even_word};
  endfunction

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // offer the beats of a block and return the edge that took the first
  task automatic send_block(int size, int seed, int gap_beat, int gap, output longint first_edge, output longint last_edge);
    for (int beat = 0; beat < positions(size) / 2; beat++) begin
      if (gap > 0 && beat == gap_beat) begin
        coef_valid = 1'b0;
        repeat (gap) step();
      end
      coef_valid = 1'b1;
      coef_data = beat_of(size, beat, seed);
      @(negedge clk);
      while (!coef_ready) @(negedge clk);
      if (beat == 0) first_edge = cycle + 1;
      last_edge = cycle + 1;
      step();
    end
    coef_valid = 1'b0;
  endtask

  // monitors, sampled at the falling edge
  always @(negedge clk) begin
    if (measuring) begin
      if (dut.order_push) begin
        if (pushes_seen > 0 && pushes_seen <= MAX_LATER) later_lane[pushes_seen - 1] = int'(dut.order_lane);
        pushes_seen++;
      end
      if (res_valid && first_result_edge < 0 && unloaded_done) first_result_edge = cycle + 1;
      if (res_valid && res_ready) results_seen++;
      if (unloaded_done) begin
        if (dut.g_lane[0].u_lane.u_walk_reader.walk_valid && dut.g_lane[0].u_lane.u_walk_reader.walk_first
            && walk_first_edge < 0) walk_first_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_walk_reader.walk_valid && dut.g_lane[0].u_lane.u_walk_reader.walk_last
            && walk_last_edge < 0) walk_last_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_trellis.block_done && done_edge < 0) done_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_traceback.coef_read_valid && coef_request_edge < 0) coef_request_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_traceback.coef_granted && coef_grant_edge < 0) coef_grant_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_traceback.survivor_read_valid && survivor_request_edge < 0)
          survivor_request_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_traceback.survivor_granted && survivor_grant_edge < 0)
          survivor_grant_edge = cycle + 1;
        if (dut.g_lane[0].u_lane.u_traceback.fire && fire_edge < 0) fire_edge = cycle + 1;
      end
    end
  end

  // reset both domains and let the synchronizers settle
  task automatic reset_block();
    coef_valid = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (60) step();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) step();
  endtask

  // later traffic, each block offered so that its first beat can be taken
  // at its offset from the unloaded block's last beat
  task automatic send_later();
    longint first_edge;
    longint last_edge;
    for (int index = 0; index < later_count; index++) begin
      while (cycle + 1 < last_beat_edge + later_offset[index]) step();
      send_block(later_size[index], index + 2, later_gap_beat[index], later_gap[index], first_edge, last_edge);
      later_first_edge[index] = first_edge - last_beat_edge;
    end
  endtask

  int scenario_file;
  int report_file;
  int scenario_number;
  int fields;
  string scenario_path;
  string report_path;
  string later_text;

  initial begin : run
    longint first_edge;
    int timeout;
    coef_valid = 1'b0;
    coef_data = '0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    measuring = 1'b0;
    if (!$value$plusargs("scenarios=%s", scenario_path)) $fatal(1, "latency_tb: no +scenarios=FILE");
    if (!$value$plusargs("report=%s", report_path)) $fatal(1, "latency_tb: no +report=FILE");
    scenario_file = $fopen(scenario_path, "r");
    report_file = $fopen(report_path, "w");
    if (scenario_file == 0 || report_file == 0) $fatal(1, "latency_tb: cannot open the scenario or report file");
    scenario_number = 0;
    $display("latency_tb: LANES %0d, scenarios from %s", LANES, scenario_path);

    forever begin
      // read one scenario: size, count, then size offset gap_beat gap per later block
      fields = $fscanf(scenario_file, "%d %d", unloaded_size, later_count);
      if (fields != 2) break;
      if (later_count > MAX_LATER) $fatal(1, "latency_tb: too many later blocks");
      for (int index = 0; index < later_count; index++) begin
        fields = $fscanf(scenario_file, "%d %d %d %d", later_size[index], later_offset[index], later_gap_beat[index],
                         later_gap[index]);
        if (fields != 4) $fatal(1, "latency_tb: short scenario line");
      end

      // start from reset, so every scenario stands alone
      reset_block();
      expected_results = positions(unloaded_size) / 2;
      for (int index = 0; index < later_count; index++) begin
        expected_results += positions(later_size[index]) / 2;
        later_first_edge[index] = -1;
        later_lane[index] = -1;
      end
      first_result_edge = -1;
      done_edge = -1;
      coef_request_edge = -1;
      coef_grant_edge = -1;
      survivor_request_edge = -1;
      survivor_grant_edge = -1;
      fire_edge = -1;
      walk_first_edge = -1;
      walk_last_edge = -1;
      results_seen = 0;
      pushes_seen = 0;
      unloaded_done = 1'b0;
      measuring = 1'b1;

      // the unloaded block, back to back, then the later traffic
      send_block(unloaded_size, 1, 0, 0, first_edge, last_beat_edge);
      unloaded_done = 1'b1;
      send_later();

      // drain every result
      timeout = 0;
      while (results_seen < expected_results && timeout < 20000) begin
        step();
        timeout++;
      end
      if (results_seen != expected_results)
        $fatal(1, "latency_tb: scenario %0d gave %0d of %0d result beats", scenario_number, results_seen,
               expected_results);
      measuring = 1'b0;

      // one line per scenario, edges after the last beat of the unloaded block
      later_text = "";
      for (int index = 0; index < later_count; index++)
        later_text = {later_text, $sformatf(" %0d:%0d@%0d/L%0d", later_size[index], later_offset[index],
                                            later_first_edge[index], later_lane[index])};
      $fdisplay(report_file, "%0d lanes %0d size %0d latency %0d excess %0d walk %0d %0d done %0d coef %0d %0d surv %0d %0d fire %0d later%s",
                scenario_number, LANES, unloaded_size, first_result_edge - last_beat_edge,
                first_result_edge - last_beat_edge - (positions(unloaded_size) + 29),
                walk_first_edge - last_beat_edge, walk_last_edge - last_beat_edge, done_edge - last_beat_edge,
                coef_request_edge - last_beat_edge, coef_grant_edge - last_beat_edge,
                survivor_request_edge - last_beat_edge, survivor_grant_edge - last_beat_edge,
                fire_edge - last_beat_edge, later_text);
      scenario_number++;
      if (scenario_number % 500 == 0) $display("latency_tb: %0d scenarios run", scenario_number);
    end

    $display("latency_tb: done, %0d scenarios", scenario_number);
    $fclose(report_file);
    $finish;
  end

endmodule

// rdoq resets against a served register access

module rdoq_reset_hold_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] CTRL = 12'h00C;
  localparam logic [11:0] PROB = 12'h010;
  localparam logic [11:0] POSITION = 12'h014;

  localparam int PROB_WORDS = 1584;
  localparam int BLOCK_BEATS = 8;
  localparam int APB_WAIT_LIMIT = 12;

  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 4 * PCLK_PERIOD;
  localparam real DRIVE_DELAY = 0.1;
  localparam real RESET_DELAY = 0.3;
  localparam real APB_DRIVE_DELAY = 1.0;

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

  // clocks
  real clk_period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start pclk 2.3456 ns in. The clk edges, coefficient drives and reset changes then fall on multiples
  // of 0.5 ps and never on a pclk edge, and the APB drives, 1 ns after a pclk edge, never on a clk edge.
  initial begin
    pclk = 1'b0;
    #2.3456;
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // case bookkeeping
  string case_name;
  int case_failures;
  int cases;
  int failed_cases;
  string first_failure;
  int core_accesses;
  bit counting;
  int results_taken;
  int results_expected;

  task automatic check(bit good, string message);
    if (good) return;
    $display("rdoq_reset_hold_tb: %s: %s (at %0.3f ns)", case_name, message, $realtime);
    if (case_failures == 0) begin
      failed_cases++;
      if (failed_cases == 1) first_failure = {case_name, ": ", message};
    end
    case_failures++;
  endtask

  // result sink
  always @(posedge clk) begin
    if (counting && res_valid === 1'b1 && res_ready) begin
      results_taken++;
      if (results_taken > results_expected)
        check(1'b0, $sformatf("result beat %0d with no block outstanding", results_taken));
    end
  end

  // resets
  task automatic pulse_reset(bit core, bit apb);
    @(posedge clk);
    #(RESET_DELAY);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_accesses = 0;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // APB master
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    int waits;

    // setup phase
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    // access phase
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      if (apb_pready !== 1'b1) waits++;
    end while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready === 1'b1) core_accesses++;
    else check(1'b0, $sformatf("apb_pready low for %0d cycles at %h", waits, address));
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit error_expected, string what);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, address, value, ignored, error);
    check(error === error_expected, $sformatf("%s: apb_pslverr %b, expected %b", what, error, error_expected));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_transfer(1'b0, address, 32'd0, value, error);
    check(error === 1'b0, $sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    apb_read(address, value);
    check(value === expected, $sformatf("%s %h, expected %h", what, value, expected));
  endtask

  // coefficient source
  function automatic logic [63:0] descriptor(bit start, bit frame);
    logic [63:0] value;
    value = '0;
    value[4] = start;
    value[5] = frame;
    value[23:8] = 16'd1;
    value[34:24] = 11'd1;
    value[45:35] = 11'd1;
    return value;
  endfunction

  task automatic offer_beat(logic [63:0] block_descriptor, logic [63:0] words);
    @(posedge clk);
    #(DRIVE_DELAY);
    coef_data = {block_descriptor, words};
    coef_valid = 1'b1;
    do @(posedge clk); while (coef_ready !== 1'b1);
    #(DRIVE_DELAY);
    coef_valid = 1'b0;
  endtask

  // Send a 4x4 block with the frame bit. Only its first beat can be taken before CLOSE.
  task automatic send_frame_block();
    for (int beat = 0; beat < BLOCK_BEATS; beat++)
      offer_beat(descriptor(beat == 0, 1'b1), {16'd0, 16'(beat), 16'd0, 16'(beat + 1)});
  endtask

  // Write a table while the frame-start block waits. CLOSE is made an odd or even access as asked.
  task automatic update_table(bit close_odd);
    logic [31:0] status;
    int polls;

    // wait for the window
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (!status[0] && polls < 100);
    check(status[0], "update window never opened");

    // read POSITION where needed, so that CLOSE lands on the wanted parity
    if (((core_accesses + PROB_WORDS + 1) % 2 == 1) != close_odd) expect_register(POSITION, 32'd0, "POSITION");

    // write the probabilities and close
    for (int word = 0; word < PROB_WORDS; word++) apb_write(PROB, 32'h8080_8080, 1'b0, "PROB write");
    apb_write(CTRL, 32'h1, 1'b0, "CLOSE");
    check((core_accesses % 2 == 1) == close_odd, $sformatf("CLOSE was access %0d", core_accesses));
  endtask

  function automatic string reset_name(bit core);
    if (core) return "core";
    return "APB";
  endfunction

  // Start each case from both resets. Every case ends with a read, so a reset that acts the last
  // access again changes nothing here.
  task automatic begin_case(string kind, bit core, bit odd);
    string parity;
    parity = "even";
    if (odd) parity = "odd";
    case_name = {kind, "_", reset_name(core).tolower(), "_reset_", parity};
    case_failures = 0;
    cases++;
    $display("rdoq_reset_hold_tb: %s", case_name);
    pulse_reset(1'b1, 1'b1);
    clk_cycles(200);
  endtask

  task automatic end_case();
    if (case_failures == 0) $display("rdoq_reset_hold_tb: %s passed", case_name);
  endtask

  // A frame error set after a write of 1 to ERROR.FRAME, then one reset.
  task automatic frame_case(bit core, bit odd);
    logic [31:0] expected;
    begin_case("frame", core, odd);

    // clear FRAME as the last access before the reset
    if (!odd) expect_register(ERROR, 32'd0, "ERROR after both resets");
    apb_write(ERROR, 32'h1, 1'b0, "write of 1 to ERROR.FRAME");
    check((core_accesses % 2 == 1) == odd, $sformatf("%0d accesses before the reset", core_accesses));

    // offer a beat with no start while a first beat is expected
    clk_cycles(5);
    offer_beat(descriptor(1'b0, 1'b0), 64'd0);

    // reset with no access under way
    clk_cycles(100);
    pulse_reset(core, !core);
    clk_cycles(40);

    // Wait 5 more pclk cycles after rst_n, because an access begun within 4 can still see the core in reset.
    if (core) repeat (5) @(posedge pclk);
    expected = core ? 32'd0 : 32'h1;
    expect_register(ERROR, expected, {"ERROR after the ", reset_name(core), " reset"});
    end_case();
  endtask

  // An accepted CLOSE, then one reset.
  task automatic close_case(bit core, bit odd);
    begin_case("close", core, odd);

    // send the frame-start block and update the table
    results_expected += BLOCK_BEATS;
    fork
      send_frame_block();
      update_table(odd);
    join

    // take the block's results, then reset
    clk_cycles(100);
    for (int cycle = 0; cycle < 1000 && results_taken < results_expected; cycle++) @(posedge clk);
    check(results_taken == results_expected,
          $sformatf("%0d result beats taken, expected %0d", results_taken, results_expected));
    pulse_reset(core, !core);
    clk_cycles(40);
    if (core) repeat (5) @(posedge pclk);
    expect_register(ERROR, 32'd0, {"ERROR after the ", reset_name(core), " reset"});
    end_case();
  endtask

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog in %s (at %0.3f ns)", case_name, $realtime);
    $finish;
  end

  // the cases
  string resets;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    case_name = "start";
    cases = 0;
    failed_cases = 0;
    core_accesses = 0;
    counting = 1'b0;
    results_taken = 0;
    results_expected = 0;

    // Each group loads a table first, because the cost SRAMs start unknown.
    resets = "both";
    void'($value$plusargs("reset=%s", resets));
    if (resets != "both" && resets != "apb" && resets != "core") begin
      $display("BENCH FAIL: unknown +reset=%s", resets);
      $finish;
    end
    pulse_reset(1'b1, 1'b1);
    counting = 1'b1;
    if (resets != "core") begin
      close_case(1'b0, 1'b0);
      frame_case(1'b0, 1'b1);
      frame_case(1'b0, 1'b0);
      close_case(1'b0, 1'b1);
    end
    if (resets != "apb") begin
      close_case(1'b1, 1'b0);
      frame_case(1'b1, 1'b1);
      frame_case(1'b1, 1'b0);
      close_case(1'b1, 1'b1);
    end

    // verdict
    $display("rdoq_reset_hold_tb: %0d result beats taken, %0d of %0d cases failed", results_taken, failed_cases, cases);
    if (failed_cases == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s (%0d of %0d cases failed)", first_failure, failed_cases, cases);
    $finish;
  end

endmodule

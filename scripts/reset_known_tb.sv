// Reset to known outputs
`timescale 1ps / 1ps

module reset_known_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int APB_PERIOD = 10000;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         presetn = 1'bx;
  logic         coef_ready;
  logic         res_valid;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  apb_prdata;
  logic [95:0]  res_data;
  logic [7:0]   scan_out;
  logic         checking = 1'b0;
  int           unknown = 0;
  int           core_samples = 0;
  int           apb_samples = 0;
  int unsigned  seed;
  int           apb_phase;
  int           stagger;

  // Both lanes stay idle: no beat is offered and no APB access is made.
  rdoq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .coef_valid(1'b0),
    .coef_ready(coef_ready),
    .coef_data('0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  // The APB clock starts at a phase of the seed's choice, and +stagger moves
  // the start of presetn against that of rst_n.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stagger=%d", stagger))
      stagger = 0;
    void'($urandom(seed));
    apb_phase = 1 + $urandom % (APB_PERIOD - 1);
    $display("reset_known_tb: seed %0d, APB clock phase %0d ps, presetn starts %0d ps after rst_n", seed, apb_phase,
             stagger);
    fork
      forever #(CORE_PERIOD / 2) clk = ~clk;
      begin
        #(apb_phase);
        forever #(APB_PERIOD / 2) pclk = ~pclk;
      end
    join_none
  end

  // Hold a reset low for its minimum length, counted in edges of both clocks
  task automatic pulse_reset(ref logic reset_n, input string name);
    reset_n = 1'b0;
    fork
      repeat (APB_RESET_CYCLES) @(posedge pclk);
      repeat (CORE_RESET_CYCLES) @(posedge clk);
    join
    #1;
    reset_n = 1'b1;
    $display("reset_known_tb: %s released at %0t ps", name, $time);
  endtask

  // check the outputs
  always @(posedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({coef_ready, res_valid})) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL at %0t ps: coef_ready %b, res_valid %b", $time, coef_ready, res_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL at %0t ps: apb_pready %b, apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  initial begin
    // run from the unknown start
    repeat (3) @(posedge pclk);
    $display("reset_known_tb: outputs before reset: coef_ready %b, res_valid %b, apb_pready %b, apb_pslverr %b",
             coef_ready, res_valid, apb_pready, apb_pslverr);

    // apply both resets at their minimum length
    if (stagger >= 0) begin
      fork
        pulse_reset(rst_n, "rst_n");
        begin
          #(stagger);
          pulse_reset(presetn, "presetn");
        end
      join
    end else begin
      fork
        pulse_reset(presetn, "presetn");
        begin
          #(-stagger);
          pulse_reset(rst_n, "rst_n");
        end
      join
    end

    // check while idle
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;
    if (unknown != 0)
      $error("reset_known_tb: %0d samples of control outputs unknown after reset", unknown);
    else
      $display("reset_known_tb: pass, %0d clk and %0d pclk samples known after reset", core_samples, apb_samples);
    $finish;
  end

endmodule

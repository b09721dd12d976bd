// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [CYCLES:0] sent [CHAINS];
  logic [CYCLES:0] seen [CHAINS];
  logic [31:0]  state [CHAINS];

  // Both clocks run at the shift period, with the enable high throughout.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  rdoq dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .coef_valid(1'b0),
    .coef_ready(),
    .coef_data('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Find the delay at which the output best follows the input.
  function automatic void diagnose(int chain);
    int best_delay;
    int best_errors;
    logic best_inverted;
    string polarity;
    best_delay = -1;
    best_errors = CYCLES + 1;
    best_inverted = 1'b0;
    for (int delay = 1; delay < CYCLES - 16; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        int errors;
        errors = 0;
        for (int cycle = delay; cycle <= CYCLES; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted[0]))
            errors++;
        if (errors < best_errors) begin
          best_errors = errors;
          best_delay = delay;
          best_inverted = inverted[0];
        end
      end
    end
    polarity = best_inverted ? "inverted" : "not inverted";
    if (best_errors == 0)
      $display("  chain %0d: the pattern comes out after %0d cycles, %s", chain, best_delay, polarity);
    else
      $display("  chain %0d: the output follows no delay of the input (closest %0d cycles, %0d bits wrong)", chain,
               best_delay, best_errors);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);

    // shift
    // Inputs change and outputs are sampled at the falling edge, so the value
    // seen in cycle c left the scan input in cycle c - LENGTH.
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0)
          seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, CYCLES);
      @(negedge clk);
    end

    // compare
    // Each flop drives QN, so a chain of odd length inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      logic inverted;
      string polarity;
      errors = 0;
      inverted = LENGTH[chain] % 2 == 1;
      polarity = inverted ? "inverted" : "not inverted";
      for (int cycle = LENGTH[chain]; cycle <= CYCLES; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ inverted))
          errors++;
      if (errors == 0) begin
        $display("pass chain %0d: %0d bits out after %0d cycles, %s", chain, CYCLES - LENGTH[chain] + 1,
                 LENGTH[chain], polarity);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits differ from the input %0d cycles before, %s", chain, errors,
                 CYCLES - LENGTH[chain] + 1, LENGTH[chain], polarity);
        diagnose(chain);
      end
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule

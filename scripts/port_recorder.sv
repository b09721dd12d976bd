// Port transfer recorder
module port_recorder (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         coef_valid,
  input logic         coef_ready,
  input logic [127:0] coef_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [95:0]  res_data,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);
  timeunit 1ns;
  timeprecision 100fs;

  int     file;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;
  string  path;
  logic   last_reset = 1'bx;
  logic   last_valid = 1'bx;
  logic   last_ready = 1'bx;

  // open the recording
  initial begin
    if (!$value$plusargs("port_record=%s", path)) begin
      $display("port_recorder: FAIL no +port_record=FILE");
      $fatal(1);
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("port_recorder: FAIL cannot write %s", path);
      $fatal(1);
    end
    $fdisplay(file, "transfers 2");
  end

  // Write a bus in binary while any bit is unknown, since a hex digit that
  // is partly unknown prints as X whatever its known bits hold.
  function automatic string bus128(logic [127:0] value);
    return $isunknown(value) ? $sformatf("%b", value) : $sformatf("%h", value);
  endfunction

  function automatic string bus96(logic [95:0] value);
    return $isunknown(value) ? $sformatf("%b", value) : $sformatf("%h", value);
  endfunction

  function automatic string bus32(logic [31:0] value);
    return $isunknown(value) ? $sformatf("%b", value) : $sformatf("%h", value);
  endfunction

  // A handshake with one side high and the other unknown cannot be counted.
  // The synchronizers start unknown, so such a handshake is left out while the
  // reset of its domain is asserted.
  function automatic bit unknown_handshake(logic valid, logic ready, logic reset_n);
    return reset_n === 1'b1 && ((valid === 1'b1 && $isunknown(ready)) || (ready === 1'b1 && $isunknown(valid)));
  endfunction

  // core side, with every value as it was before the edge
  always @(posedge clk) begin
    logic reset_n;
    logic valid;
    logic ready;
    clk_cycle++;
    reset_n = $sampled(rst_n);
    valid = $sampled(res_valid);
    ready = $sampled(res_ready);

    // levels that the latency needs
    if (reset_n !== last_reset) $fdisplay(file, "reset %0d %b", clk_cycle, reset_n);
    if (ready !== last_ready) $fdisplay(file, "ready %0d %b", clk_cycle, ready);
    if (valid !== last_valid) $fdisplay(file, "valid %0d %b", clk_cycle, valid);
    last_reset = reset_n;
    last_ready = ready;
    last_valid = valid;

    // beats taken on both buses
    if (valid === 1'b1 && ready === 1'b1)
      $fdisplay(file, "res %0d %s", clk_cycle, bus96($sampled(res_data)));
    else if (unknown_handshake(valid, ready, reset_n))
      $fdisplay(file, "unknown %0d res_valid %b res_ready %b", clk_cycle, valid, ready);
    if ($sampled(coef_valid) === 1'b1 && $sampled(coef_ready) === 1'b1)
      $fdisplay(file, "coef %0d %s", clk_cycle, bus128($sampled(coef_data)));
    else if (unknown_handshake($sampled(coef_valid), $sampled(coef_ready), reset_n))
      $fdisplay(file, "unknown %0d coef_valid %b coef_ready %b", clk_cycle, $sampled(coef_valid), $sampled(coef_ready));
  end

  // APB side
  always @(posedge pclk) begin
    logic access;
    logic write;
    pclk_cycle++;
    access = $sampled(apb_psel) & $sampled(apb_penable);
    write = $sampled(apb_pwrite);
    if (access === 1'b1 && $sampled(apb_pready) === 1'b1)
      $fdisplay(file, "apb %0d %h %s %s %s %b", pclk_cycle, $sampled(apb_paddr), write ? "write" : "read",
                write ? bus32($sampled(apb_pwdata)) : "-", write ? "-" : bus32($sampled(apb_prdata)),
                $sampled(apb_pslverr));
    else if (unknown_handshake(access, $sampled(apb_pready), $sampled(presetn)))
      $fdisplay(file, "unknown %0d apb_penable %b apb_pready %b", pclk_cycle, access, $sampled(apb_pready));
  end

  // mark a complete recording
  final begin
    $fdisplay(file, "end %0d %0d", clk_cycle, pclk_cycle);
    $fclose(file);
  end

endmodule

bind rdoq port_recorder u_port_recorder (.*);

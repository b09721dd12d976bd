// Port recorder
module port_recorder (
  input logic        clk,
  input logic        pclk,
  input logic        coef_ready,
  input logic        res_valid,
  input logic [95:0] res_data,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [7:0]  scan_out
);
  timeunit 1ns;
  timeprecision 100fs;

  int     file;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;
  string  path;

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
    $fdisplay(file, "ports coef_ready:1 res_valid:1 res_data:96 apb_prdata:32 apb_pready:1 apb_pslverr:1 scan_out:8");
  end

  // Write a bus in binary while any bit is unknown, since a hex digit that
  // is partly unknown prints as X whatever its known bits hold.
  function automatic string bus96(logic [95:0] value);
    return $isunknown(value) ? $sformatf("%b", value) : $sformatf("%h", value);
  endfunction

  function automatic string bus32(logic [31:0] value);
    return $isunknown(value) ? $sformatf("%b", value) : $sformatf("%h", value);
  endfunction

  function automatic string bus8(logic [7:0] value);
    return $isunknown(value) ? $sformatf("%b", value) : $sformatf("%h", value);
  endfunction

  // sample at both clocks
  // The values are taken as they were before the edge, as a register on the
  // other side of the port would capture them.
  always @(posedge clk) begin
    clk_cycle++;
    $fdisplay(file, "clk %0d %0.4f %b %b %s %s %b %b %s", clk_cycle, $realtime,
              $sampled(coef_ready), $sampled(res_valid), bus96($sampled(res_data)), bus32($sampled(apb_prdata)),
              $sampled(apb_pready), $sampled(apb_pslverr), bus8($sampled(scan_out)));
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    $fdisplay(file, "pclk %0d %0.4f %b %b %s %s %b %b %s", pclk_cycle, $realtime,
              $sampled(coef_ready), $sampled(res_valid), bus96($sampled(res_data)), bus32($sampled(apb_prdata)),
              $sampled(apb_pready), $sampled(apb_pslverr), bus8($sampled(scan_out)));
  end

  // mark a complete recording
  final begin
    $fdisplay(file, "end %0d %0d", clk_cycle, pclk_cycle);
    $fclose(file);
  end

endmodule

bind rdoq port_recorder u_port_recorder (.*);

// Sustained window of the workload run
module power_window_probe;

  real first_beat_ns = -1.0;
  real last_result_ns = -1.0;
  longint segment_cycles = 0;

  // note the edge at which each measured beat is counted
  always @(posedge rdoq_tb.clk) begin
    if (rdoq_tb.measure && rdoq_tb.first_beat_cycle < 0 && rdoq_tb.coef_valid && rdoq_tb.coef_ready)
      first_beat_ns = $realtime;
    if (rdoq_tb.measure && rdoq_tb.res_valid && rdoq_tb.res_ready)
      last_result_ns = $realtime;
  end

  final begin
    segment_cycles = rdoq_tb.last_result_cycle - rdoq_tb.first_beat_cycle + 1;
    $display("WINDOW first_beat_ns %0.3f last_result_ns %0.3f cycles %0d", first_beat_ns, last_result_ns, segment_cycles);
  end

endmodule

bind rdoq_tb power_window_probe u_power_window ();

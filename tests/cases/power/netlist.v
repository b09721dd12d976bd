// power self-test design
module rdoq (clk,
    coef_valid,
    res_valid,
    scan_en,
    coef_data,
    res_data);
 input clk;
 input coef_valid;
 output res_valid;
 input scan_en;
 input [1:0] coef_data;
 output [1:0] res_data;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire clknet_0_clk;
 wire clknet_leaf_0;
 wire lane_clk;
 wire lane_enable;
 wire sram_clk;
 wire clkload_y;
 wire trellis_q;
 wire traceback_q0;
 wire traceback_q1;
 wire distributor_q;
 wire merger_q;
 wire sram_q0;
 wire sram_q1;
 wire remap_y;
 wire spare_00_low;
 wire _000101_;
 wire _000102_;
 wire _000103_;
 wire _000104_;

 FILLER_ASAP7_75t_L FILLER_0_1 ();
 FILLER_ASAP7_75t_L FILLER_0_2 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 ();
 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \g_lane[0].u_clock_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(lane_enable),
    .SE(net2),
    .GCLK(lane_clk));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0_lane (.A(lane_clk),
    .Y(clknet_leaf_0));
 BUFx2_ASAP7_75t_L sram_clock_buffer_0 (.A(clknet_0_clk),
    .Y(sram_clk));
 BUFx2_ASAP7_75t_L clkload0 (.A(clknet_0_clk),
    .Y(clkload_y));
 BUFx2_ASAP7_75t_L input1 (.A(coef_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(scan_en),
    .Y(net2));
 HB1xp67_ASAP7_75t_L hold1 (.A(coef_data[0]),
    .Y(net3));
 BUFx2_ASAP7_75t_L input3 (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.u_trellis.state[0]$_DFF_P_  (.CLK(clknet_leaf_0),
    .D(_000101_),
    .SE(net2),
    .SI(net4),
    .QN(trellis_q));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.u_traceback.row[0]$_DFF_P_  (.CLK(clknet_leaf_0),
    .D(_000102_),
    .SE(net2),
    .SI(trellis_q),
    .QN(traceback_q0));
 SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.u_traceback.row[1]$_DFF_P_  (.CLK(clknet_leaf_0),
    .D(_000102_),
    .SE(net2),
    .SI(traceback_q0),
    .QN(traceback_q1));
 SDFHx1_ASAP7_75t_L \u_distributor.count[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_000103_),
    .SE(net2),
    .SI(traceback_q1),
    .QN(distributor_q));
 SDFHx1_ASAP7_75t_L \u_merger.valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(distributor_q),
    .SE(net2),
    .SI(distributor_q),
    .QN(merger_q));
 fakeram_256x64 \u_survivor_memory.u_sram.u_macro  (.clk(sram_clk),
    .addr_in({_000104_,
    traceback_q1}),
    .rd_out({sram_q1,
    sram_q0}));
 NAND2x1_ASAP7_75t_L remap1 (.A(traceback_q0),
    .B(net1),
    .Y(remap_y));
 NAND2x1_ASAP7_75t_L _000201_ (.A(remap_y),
    .B(sram_q0),
    .Y(_000101_));
 INVx1_ASAP7_75t_L _000202_ (.A(remap_y),
    .Y(_000102_));
 NAND2x1_ASAP7_75t_L _000203_ (.A(net4),
    .B(merger_q),
    .Y(_000103_));
 INVx1_ASAP7_75t_L rebuffer1 (.A(distributor_q),
    .Y(_000104_));
 NAND2x1_ASAP7_75t_L _000204_ (.A(net1),
    .B(merger_q),
    .Y(lane_enable));
 NAND2x1_ASAP7_75t_L _000205_ (.A(coef_data[1]),
    .B(net1),
    .Y(res_data[0]));
 BUFx2_ASAP7_75t_L output1 (.A(merger_q),
    .Y(res_valid));
 BUFx2_ASAP7_75t_L output2 (.A(sram_q1),
    .Y(res_data[1]));
 INVx1_ASAP7_75t_L spare_00_inv_0 (.A(spare_00_low));
 TIELOx1_ASAP7_75t_L spare_00_tie (.L(spare_00_low));
endmodule

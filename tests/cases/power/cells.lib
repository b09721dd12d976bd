/* Cell pins of the power self-test, written by hand */
library (power_selftest) {
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (HB1xp67_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NAND2x1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A & B)"; }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!((SE * SI) + (!SE * D))"; }
    pin (CLK) { clock : true; direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { table : "L L L : - : L, L - H : - : H, L H - : - : H, H - - : - : N"; }
    pin (IQ) { direction : internal; internal_node : "IQ"; }
    pin (GCLK) { clock_gate_out_pin : true; direction : output; state_function : "CLK & IQ"; }
    pin (CLK) { clock_gate_clock_pin : true; clock : true; direction : input; }
    pin (ENA) { clock_gate_enable_pin : true; direction : input; }
    pin (SE) { clock_gate_test_pin : true; direction : input; }
  }
  cell (fakeram_256x64) {
    memory () { type : ram; address_width : 2; word_width : 2; }
    pin (clk) { direction : input; clock : true; }
    bus (addr_in) { direction : input; }
    bus (rd_out) { direction : output; }
  }
}

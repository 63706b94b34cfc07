library (tiny_sg13g2) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_buf_4) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_xor2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A^B)"; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output; function : "1"; }
  }
  cell (sg13g2_lgcp_1) {
    clock_gating_integrated_cell : "latch_posedge";
    statetable ("CLK GATE", "int_GATE") { table : "L L : - : L, L H : - : H, H - : - : N"; }
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) { direction : output; state_function : "CLK * int_GATE"; }
  }
  cell (sg13g2_dfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; clear : "!RESET_B"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}

module edm_chip (adc_clk,
    test_mode,
    din,
    dout);
 input adc_clk;
 input test_mode;
 input din;
 output dout;

 wire clk_root;
 wire gclk;
 wire gclk_leaf;
 wire en;
 wire d0;
 wire q0;
 wire q1;
 wire tie;

 sg13g2_buf_4 clkbuf_0_adc_clk (.A(adc_clk),
    .X(clk_root));
 sg13g2_lgcp_1 \u_core.u_accum.u_gate_ctrl.group_0.u_icg  (.CLK(clk_root),
    .GATE(en),
    .GCLK(gclk));
 sg13g2_buf_1 clkbuf_leaf_0_gclk (.A(gclk),
    .X(gclk_leaf));
 sg13g2_dfrbpq_1 \u_core.u_accum.sum_q[0]$_DFF_PN0_  (.CLK(gclk_leaf),
    .D(d0),
    .RESET_B(tie),
    .Q(q0));
 sg13g2_dfrbpq_1 \u_core.u_peak.peak_q$_DFF_PN0_  (.CLK(clk_root),
    .D(q0),
    .RESET_B(tie),
    .Q(q1));
 sg13g2_xor2_1 _101_ (.A(din),
    .B(q0),
    .X(d0));
 sg13g2_inv_1 _102_ (.A(q1),
    .Y(en));
 sg13g2_tiehi _103_ (.L_HI(tie));
 sg13g2_buf_1 hold1 (.A(q1),
    .X(dout));
endmodule

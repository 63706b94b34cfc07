module edm_chip (adc_clk,
    host_valid);
 input adc_clk;
 output host_valid;

 wire clk;
 wire stage;
 wire valid;

 sg13g2_IOPadIn \u_pad_adc_clk.u_cell  (.p2c(clk),
    .pad(adc_clk));
 sg13g2_IOPadOut30mA \u_pad_host_valid.u_cell  (.c2p(valid),
    .pad(host_valid));
 sg13g2_sdfrbpq_1 \u_core.first_q  (.CLK(clk),
    .D(stage),
    .Q(stage),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .SCE(1'b0));
endmodule

module edm_chip (adc_clk,
    host_valid,
    IOVDD,
    IOVSS,
    VDD,
    VSS);
 input adc_clk;
 output host_valid;
 inout IOVDD;
 inout IOVSS;
 inout VDD;
 inout VSS;

 wire clk;
 wire stage;
 wire valid;

 bondpad_70x70 \IO_BOND_u_pad_adc_clk.u_cell  (.pad(adc_clk));
 bondpad_70x70 \IO_BOND_u_pad_host_valid.u_cell  (.pad(host_valid));
 sg13g2_IOPadIn \u_pad_adc_clk.u_cell  (.p2c(clk),
    .pad(adc_clk),
    .iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_IOPadOut30mA \u_pad_host_valid.u_cell  (.c2p(valid),
    .pad(host_valid),
    .iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_fill_2 FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
 sg13g2_sdfrbpq_1 \u_core.first_q  (.CLK(clk),
    .D(stage),
    .Q(stage),
    .RESET_B(VDD),
    .SCD(VSS),
    .SCE(VSS),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_sdfrbpq_1 \u_core.second_q  (.CLK(clk),
    .D(stage),
    .Q(valid),
    .RESET_B(VDD),
    .SCD(VSS),
    .SCE(VSS),
    .VDD(VDD),
    .VSS(VSS));
endmodule

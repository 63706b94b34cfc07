../../rtl/edm_clock_gate.sv
../../rtl/edm_sram_template.sv
../../rtl/edm_sram_corr.sv
../../rtl/edm_frac_div.sv
../../rtl/edm_corr_scale.sv
../../rtl/edm_corr_stream.sv
../../rtl/edm_corr_lane.sv
../../rtl/edm_corr_pick.sv
../../rtl/edm_corr.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v

--timescale 1ns/1ps
+define+FUNCTIONAL
../../rtl/edm_clock_gate.sv
../../rtl/edm_sync.sv
../../rtl/edm_sram_meas.sv
../../rtl/edm_sram_ref.sv
../../rtl/edm_frac_div.sv
../../rtl/edm_window.sv
../../rtl/edm_capture.sv
../../rtl/edm_accum.sv
../../rtl/edm_peak.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

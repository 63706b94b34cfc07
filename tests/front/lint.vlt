`verilator_config
lint_off -rule SPECIFYIGN
lint_off -file "*/ihp-sg13g2/*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/edm_peak.sv"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/edm_sram_*.sv"
lint_off -rule DECLFILENAME -file "*/tests/front/tb_front.sv"

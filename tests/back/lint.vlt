`verilator_config
lint_off -rule SPECIFYIGN
lint_off -file "*/ihp-sg13g2/*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/edm_sram_*.sv"
lint_off -rule DECLFILENAME -file "*/tests/back/tb_*.sv"
// The host outputs clear synchronously on the core reset, as the interface requires.
lint_off -rule SYNCASYNCNET -file "*/rtl/edm_report.sv"

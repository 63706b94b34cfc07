set ::figures_file $::env(REPORTS_DIR)/figures_grt.txt
source flow/figures.tcl

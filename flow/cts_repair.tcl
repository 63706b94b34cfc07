# TIMING WITH THE TREE
source flow/modes.tcl

# REPAIR
# Setup and hold in every mode and at both corners.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

set ::figures_file $::env(REPORTS_DIR)/figures_cts.txt
source flow/figures.tcl

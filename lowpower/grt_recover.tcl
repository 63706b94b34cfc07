# POWER RECOVERY
# On global routes, cells on paths with slack are made smaller and buffers
# that do not pay are taken out, down to a floor of the setup bar plus what
# routing and extraction may still take. Hold is repaired again after it,
# because smaller cells also move the short paths.
set recover_floor $::env(RECOVER_SETUP_FLOOR)
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_floor
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 961 "Power recovered on global routes down to a setup floor of $recover_floor ns."

# FIGURES
source flow/grt_check.tcl

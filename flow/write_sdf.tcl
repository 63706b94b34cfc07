# LIBRARIES AND DESIGN
# One corner a session, because delays of a second corner would mix into the
# file.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# BOARD
# The functional constraints give the drive and load at the pads. Their mode
# pins are set free again, because a constant would leave the arcs that it
# blocks without a delay (1,735 arcs in the functional mode, the test side of
# the muxes among them).
set ::clock_tree_built 1
read_sdc constraints/[lindex $::env(FLOW_MODES) 0].sdc
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
set_propagated_clock [all_clocks]

# PARASITICS
# As in the stage figures, the nets between pads and bond pads carry no
# capacitance.
if {$::env(HANDOFF_PARASITICS) eq "signoff"} {
  source flow/extract_signoff.tcl
  write_signoff_spef $::env(CORNER) $::env(EXTRACT_ARGS) $::env(TIMING_SPEF)
  read_spef $::env(TIMING_SPEF)
} else {
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set_load 0 [get_nets -of_objects [get_ports *]]

# DELAYS
write_sdf -no_timestamp -no_version -digits 4 {*}$::env(SDF_WRITE_ARGS) $::env(SDF_OUT)

# LIBRARIES AND DESIGN
# One corner a session, so that no delay of another corner leaks into the
# model.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/[lindex $::env(FLOW_MODES) 0].sdc
set_propagated_clock [all_clocks]

# PARASITICS
# With sign-off's parasitics the corner's SPEF view is written here too, on
# the extraction that keeps the nets between pads and bond pads. The model
# is timed on a second extraction, as in the stage figures, where those nets
# carry no capacitance.
if {$::env(HANDOFF_PARASITICS) eq "signoff"} {
  source flow/extract_signoff.tcl
  write_signoff_spef $::env(CORNER) $::env(SPEF_EXTRACT_ARGS) $::env(HANDOFF_DIR)/edm_chip_$::env(CORNER).spef
  write_signoff_spef $::env(CORNER) $::env(EXTRACT_ARGS) $::env(TIMING_SPEF)
  read_spef $::env(TIMING_SPEF)
} else {
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set_load 0 [get_nets -of_objects [get_ports *]]

# TIMING MODEL
write_timing_model -library_name edm_chip_$::env(CORNER) $::env(HANDOFF_DIR)/edm_chip_$::env(CORNER).lib

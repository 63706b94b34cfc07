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
# As in the stage figures, the nets between pads and bond pads carry no
# capacitance.
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_load 0 [get_nets -of_objects [get_ports *]]

# TIMING MODEL
write_timing_model -library_name edm_chip_$::env(CORNER) $::env(HANDOFF_DIR)/edm_chip_$::env(CORNER).lib

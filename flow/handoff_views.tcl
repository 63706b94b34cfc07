# LIBRARIES AND DESIGN
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(HANDOFF_DIR)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/edm_chip.lef

# CONSTRAINTS BY MODE
# Each mode's constraints as read with the clock tree in place, flattened
# into one file.
set ::clock_tree_built 1
foreach mode $::env(FLOW_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  write_sdc -mode $mode $out/edm_chip_$mode.sdc
}

# PARASITICS
# The nets between pads and bond pads have no wire of their own, which the
# extractor counts as open, so it is told to keep the result (SPEF_EXTRACT_ARGS).
extract_parasitics {*}$::env(SPEF_EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/edm_chip.spef

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/modes.tcl

# Parasitics of the given kind, then the stage's figures into the file.
proc stage_figures {parasitics file} {
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
      # The nets between pads and bond pads have no wire of their own, only
      # abutting pins, which the extractor counts as open and charges with
      # the bond pad's metal. Sign-off extracts no capacitance on them, so
      # the extraction is told to go on past them (EXTRACT_ARGS) and their
      # capacitance is set to none.
      extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      foreach mode $::flow_modes {
        set_mode $mode
        set_load 0 [get_nets -of_objects [get_ports *]]
      }
      set_mode [lindex $::flow_modes 0]
    }
  }
  set ::figures_file $file
  uplevel #0 source flow/figures.tcl
}

stage_figures $::env(PARASITICS) $::env(FIGURES_OUT)

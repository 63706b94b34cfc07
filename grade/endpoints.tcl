# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNER)

# MODES
# A scene for each mode at this corner.
if {$::env(PARASITICS) ne "placement"} {
  set ::clock_tree_built 1
}
foreach mode $::env(ENDPOINT_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene $mode -mode $mode -liberty $::env(CORNER_LIB_FILES)
  set_mode $mode
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  # The forwarded clock's pin is its source, not data, as in sign-off.
  if {[llength [get_clocks -quiet host_clk]]} {
    set_false_path -to [get_ports host_clk]
  }
}

# PARASITICS
# A routed database is extracted as sign-off extracts it. Before routing the
# wires are estimated from the placement, or from the global route.
switch $::env(PARASITICS) {
  extracted {
    source flow/extract_signoff.tcl
    set spef $::env(ENDPOINTS_WORK)/$corner.spef
    write_signoff_spef $corner $::env(EXTRACT_ARGS) $spef
    read_spef $spef
  }
  global_route {
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
}
# The nets from ports to bond pads only abut, and their extraction would
# load the board's driver a second time.
foreach mode $::env(ENDPOINT_MODES) {
  set_mode $mode
  set_load 0 [get_nets -of_objects [get_ports *]]
}

# ENDPOINTS
# Every endpoint of each mode below the margin, with its worst path's start,
# or with ENDPOINT_PORTS the worst path to each of those ports.
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
set to {}
if {[info exists ::env(ENDPOINT_PORTS)] && $::env(ENDPOINT_PORTS) ne ""} {
  set to [list -to [get_ports $::env(ENDPOINT_PORTS)]]
}
set out [open $::env(REPORT_OUT) w]
puts $out [join {mode corner check slack_ns startpoint endpoint} \t]
foreach mode $::env(ENDPOINT_MODES) {
  set_mode $mode
  foreach {check delay} {setup max hold min} {
    set margin [expr {$check eq "setup" ? $::env(SETUP_MARGIN) : $::env(HOLD_MARGIN)}]
    foreach path [find_timing_paths -scenes $mode -path_delay $delay {*}$to -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      puts $out [join [list $mode $corner $check [ns [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
}
close $out

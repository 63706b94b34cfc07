# MODES
# The tree is built, so each mode's constraints are read again with their
# clocks propagated. The first mode takes over the two corners that the flow
# defined; the others get a scene at each corner.
set ::clock_tree_built 1
set ::flow_modes $::env(FLOW_MODES)
foreach mode $::flow_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode [lrange $::flow_modes 1 end] {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
foreach mode $::flow_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]

  # Where the forwarded clock is defined on its output pin, the layout tool
  # also times that pin as data, half a period after the clock's falling
  # edge. Sign-off takes the pin as the clock's source only, so the flow
  # leaves that check out too and does not chase it.
  if {[llength [get_clocks -quiet host_clk]]} {
    set_false_path -to [get_ports host_clk]
  }
}
set_mode [lindex $::flow_modes 0]

# Scene of each mode and corner.
proc scene_name {mode corner} {
  if {$mode eq [lindex $::flow_modes 0]} { return $corner }
  return ${mode}_$corner
}

# A release may add flow-only settings to the modes (FLOW_MODES_EXTRA).
if {[info exists ::env(FLOW_MODES_EXTRA)] && $::env(FLOW_MODES_EXTRA) ne ""} {
  source $::env(FLOW_MODES_EXTRA)
}

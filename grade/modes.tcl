# HOST OUTPUTS
# With both corners in one session, the forwarded clock takes one corner's
# latency at the other too, so the flow would chase setup and hold misses on
# the host outputs that sign-off, one corner a session, does not see. Their
# window is set by the delay cells of grade/host_delay.tcl and judged one
# corner a session (make RELEASE=1.3 grade-paths), so the flow's repairs
# leave these paths alone.
foreach mode $::flow_modes {
  set_mode $mode
  if {[llength [get_clocks -quiet host_clk]]} {
    set_false_path -to [get_ports {host_data[*] host_valid}]
  }
}
set_mode [lindex $::flow_modes 0]

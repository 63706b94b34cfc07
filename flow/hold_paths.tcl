# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it, so that no slow delay leaks
# into the fast corner's clock arrivals.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# PARASITICS
# As in the stage figures, the nets between pads and bond pads carry no
# capacitance.
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# WORST HOLD PATHS BY MODE
# One path for each endpoint, worst first. The start column is the arrival
# at the launching register's output and the capture column the clock's
# arrival at the capturing pin.
proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} { return - }
  return [get_full_name $pin]
}
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc start_arrival {end} {
  set start [[$end path] start_path]
  return [ns [$start arrival]]
}
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return - }
  return [get_name $clock]
}

# Shift-clock group of each scan register, from the chain table.
set scan_group [dict create]
set table [open $::env(CHAIN_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain position group instance
  dict set scan_group [string map {\\ {}} $instance] $group
}
close $table

# Kind of a hold path, from its endpoint and, for scan data, from the groups
# of the two registers.
proc path_kind {end} {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  if {[get_property $pin is_port]} { return "output port" }
  set inst [get_property $pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} { return "SRAM input" }
  set pin_name [get_property $pin lib_pin_name]
  if {[get_property $start is_port]} { return "from input port to $pin_name" }
  if {$pin_name ne "SCD"} { return "register $pin_name" }
  set to [get_full_name $inst]
  set from [get_full_name [get_property $start instance]]
  if {![dict exists $::scan_group $to] || ![dict exists $::scan_group $from]} { return "scan data, other" }
  if {[dict get $::scan_group $to] == [dict get $::scan_group $from]} { return "scan data, same group" }
  return "scan data, group crossing"
}

set out [open $::env(REPORT_OUT) w]
set summary [open [file rootname $::env(REPORT_OUT)].txt w]
puts $out [join {mode corner rank slack_ns launch_clock capture_clock start_arrival_ns capture_arrival_ns data_arrival_ns required_ns startpoint endpoint} \t]
foreach mode $::env(HOLD_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_load 0 [get_nets -of_objects [get_ports *]]
  set ends [find_timing_paths -path_delay min -group_path_count $::env(HOLD_PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 [expr {$::env(HOLD_PATH_COUNT) - 1}]] {
    incr rank
    set start [pin_name [get_property $end startpoint]]
    set finish [pin_name [get_property $end endpoint]]
    puts $out [join [list $mode $::env(CORNER) $rank \
      [ns [$end slack]] \
      [clock_name [get_property $end startpoint_clock]] \
      [clock_name [get_property $end endpoint_clock]] \
      [start_arrival $end] \
      [ns [$end target_clk_delay]] \
      [ns [$end data_arrival_time]] \
      [ns [$end data_required_time]] \
      $start $finish] \t]
  }
  if {$rank == 0} {
    utl::error FLW 990 "No hold path found in mode $mode."
  }

  # Endpoints short of each margin, to size a repair, and those under the
  # middle margin by the kind of path.
  foreach margin {0.10 0.15 0.20} {
    set short [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    puts $summary [format "%-6s %-5s endpoints under %.2f ns: %d" $mode $::env(CORNER) $margin [llength $short]]
    if {$margin != 0.15} continue
    set kinds [dict create]
    foreach end $short {
      dict incr kinds [path_kind $end]
    }
    dict for {kind count} $kinds {
      puts $summary [format "%-6s %-5s   %-28s %d" $mode $::env(CORNER) $kind $count]
    }
  }
}
close $summary
close $out

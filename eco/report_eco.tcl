# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)

# PARASITICS
# The kit's cut resistance and the corner's capacitance scale, as sign-off
# extracts.
source flow/extract_signoff.tcl
set spef $::env(ECO_WORK)/$corner.spef
write_signoff_spef $corner $::env(EXTRACT_ARGS) $spef
read_spef $spef

# PATCHED PINS
# Every input of a spare that the patch uses, and every register pin that
# it moves to a new net.
set block [ord::get_db_block]
set through {}
set ends {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  lassign [regsub -all {\\} $line {\\\\}] inst_name pin old_name new_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm isOutputSignal]} { continue }
  set sta_pin [get_pins -quiet [string map {\\ {}} $inst_name]/$pin]
  if {$sta_pin eq ""} { utl::error FLW 986 "No timing pin $inst_name/$pin." }
  if {[string match spare_* $inst_name]} {
    lappend through $sta_pin
  } else {
    lappend ends $sta_pin
  }
}
close $patch

# SLACK OF THE PATCHED PATHS
# The worst setup and hold path through each patched input, in each mode.
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc path_row {mode kind pin path} {
  if {$path eq ""} {
    return [join [list $mode $::corner $kind [get_full_name $pin] - - -] \t]
  }
  return [join [list $mode $::corner $kind [get_full_name $pin] [ns [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}

set out [open $::env(REPORT_OUT) w]
puts $out [join {mode corner check pin slack_ns startpoint endpoint} \t]
foreach mode $::env(FLOW_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_load 0 [get_nets -of_objects [get_ports *]]
  foreach pin $through {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
      puts $out [path_row $mode $kind $pin $path]
    }
  }
  foreach pin $ends {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
      puts $out [path_row $mode $kind $pin $path]
    }
  }
}
close $out

# ANTENNAS
# The router's own check on every net, with the patched nets among them.
if {[info exists ::env(ANTENNA_OUT)]} {
  check_antennas -report_file $::env(ANTENNA_OUT)
}

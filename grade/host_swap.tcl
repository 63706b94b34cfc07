# HOST OUTPUT BALANCE
# Each host output's three delay cells take the masters that the balance
# table names (grade/host_balance.py, from one-corner timing of this routed
# layout). The table has a port and the masters from the register's side to
# the pad's.
set host_swaps {}
set table [open $::env(HOST_SWAPS)]
foreach line [split [read $table] \n] {
  set line [regsub {#.*$} $line {}]
  if {[string trim $line] eq ""} { continue }
  set port [lindex $line 0]
  set masters [lrange $line 1 end]
  set stem [string map {[ _ ] {}} $port]
  set load [get_pins -quiet u_pad_$stem.u_cell/c2p]
  if {[llength $load] != 1} {
    utl::error FLW 992 "No pad input found for $port."
  }

  # The chain is walked back from the pad.
  set chain {}
  foreach master $masters {
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    set chain [linsert $chain 0 $cell]
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
  foreach cell $chain master $masters {
    if {![string match hold_${stem}_* [get_full_name $cell]]} {
      utl::error FLW 993 "[get_full_name $cell] in front of $port is not one of its delay cells."
    }
    if {[get_property $cell ref_name] ne $master} {
      lappend host_swaps [get_full_name $cell] $master
    }
  }
}
close $table

proc release_edit_count {} {
  expr {[llength $::host_swaps] / 2}
}

proc release_edit {} {
  foreach {name master} $::host_swaps {
    set inst [get_cells $name]
    unset_dont_touch $inst
    replace_cell $inst $master
    set_dont_touch $inst
    utl::info FLW 994 "$name is now $master."
  }
}

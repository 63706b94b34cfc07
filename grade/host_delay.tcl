# HOST OUTPUT DELAY
# The host data must change after the forwarded clock's edge at the board by
# the hold bar at the fast corner, and arrive 5.0 ns before the next one at
# the slow corner. The forwarded clock leaves through the same pad as the data
# and only a few tree levels apart, so the data needs a delay of about 0.45 ns
# at the fast corner. Delay cells scale by about 2.3 from the fast to the slow
# corner, which leaves the two sides a window of some 0.1 ns at the fast
# corner. Three cells are put in, so that the ECO can set each output's delay
# in steps of some 20 ps by changing their masters.
set delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set count 0
foreach port [get_ports {host_data[*] host_valid}] {
  set port_name [get_full_name $port]
  set stem [string map {[ _ ] {}} $port_name]
  set pad_input [get_pins -quiet u_pad_$stem.u_cell/c2p]
  if {[llength $pad_input] != 1} {
    utl::error FLW 990 "No pad input found for $port_name."
  }
  foreach cell $delay_cells {
    set inst [insert_buffer -load_pins $pad_input -buffer_cell $cell -buffer_name hold_${stem}_ -net_name hold_${stem}_net_]
    set_dont_touch [get_cells [$inst getName]]
    incr count
  }
}
utl::info FLW 991 "$count delay cells put in front of the host output pads."
detailed_placement
check_placement

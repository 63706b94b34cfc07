# CORE PERIOD
# The asynchronous inputs keep the functional modes' bound of one core
# period, which the speed grade of release 1.3 sets through CORE_PERIOD.
set core_period 10.0
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

source [file join [file dirname [info script]] common.tcl]

# TESTER INTERFACE
# Every port is budgeted a quarter of the scan period against the scan clock.
set tester_inputs [get_ports {adc_meas[*] adc_ref[*] ring_din ring_load}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set tester_outputs [all_outputs]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {laser_trig rst_n ring_rst_n}]
set_input_delay -clock scan_clk 0.0 $async_inputs
# The reset synchronizers are bypassed in test mode and the trigger is
# synchronized, so these are bounded to one core period from the pad.
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
# The tester changes them with the scan clock stopped, so hold does not apply.
set_false_path -hold -from $async_inputs

# CORE PERIOD
# One setting for the core clock and every bound of one core period. The
# speed grade of release 1.3 sets 8.0 through CORE_PERIOD, every other
# release runs at 10.0.
set core_period 10.0
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# CORE CLOCK
create_clock -name adc_clk -period $core_period [get_ports adc_clk]

# REGISTER RING CLOCK
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# HOST CLOCK
# The host clock is the core clock forwarded to its output pad, so the host
# data is timed against the copy that leaves the chip beside it.
create_generated_clock -name host_clk -source [get_ports adc_clk] -divide_by 1 [get_ports host_clk]
# Before the tree is built the clocks are ideal, which leaves the forwarded
# clock without the delay of its own output pad while the host data pays
# theirs. Until then the clock gets that pad's delay at the 10 pF board load
# and the slow corner (4.3 ns in the pad's Liberty) as source latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 4.3 [get_clocks host_clk]
}

# SCAN CLOCK
# The shift-slot counter runs on the scan clock in every mode. Scan enable
# holds it in reset outside shift, and the clock is declared so that its few
# registers are timed rather than left unclocked.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

source [file join [file dirname [info script]] common.tcl]

# ADC INTERFACE
set adc_inputs [get_ports {adc_meas[*] adc_ref[*]}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# HOST INTERFACE
set host_outputs [get_ports {host_data[*] host_valid}]
set_output_delay -clock host_clk -max 5.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# REGISTER RING INTERFACE
set ring_inputs [get_ports {ring_din ring_load}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# HOST CLOCK OUTPUT
# The clock itself arrives at its output pad as data of the core clock. The
# delay of zero only keeps the pad timed; the host samples against this pin.
set_output_delay -clock adc_clk -max 0.0 [get_ports host_clk]
set_output_delay -clock adc_clk -min 0.0 [get_ports host_clk]

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {laser_trig rst_n ring_rst_n}]
set_input_delay -clock adc_clk 0.0 $async_inputs
# The trigger and both resets are taken through two-stage synchronizers, so
# only their delay to the first stage is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
# Their arrival is unrelated to any clock edge, so hold does not apply.
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# Ring requests and answers cross through synchronizers between the two
# unrelated clocks. The data delay is held to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks adc_clk] -to [get_clocks ring_clk]
# Same crossing in the other direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks adc_clk]
# The clocks have no fixed phase, so no hold relation exists between them.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks ring_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks adc_clk]

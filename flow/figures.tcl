set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $::figures_file w]    ;# named by the caller, parasitics in place

# SLACK BY MODE AND CORNER
set worst [dict create setup_wns 1e9 setup_tns 0.0 hold_wns 1e9 hold_tns 0.0]
foreach mode $::flow_modes {
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    set setup [worst_slack -max -scene $scene]
    set setup_total [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set hold_total [total_negative_slack -min -scene $scene]
    puts $figures [format "slack %-8s %-5s setup %8.3f %10.3f  hold %8.3f %10.3f" \
      $mode $corner $setup $setup_total $hold $hold_total]
    dict set worst setup_wns [expr {min([dict get $worst setup_wns], $setup)}]
    dict set worst setup_tns [expr {min([dict get $worst setup_tns], $setup_total)}]
    dict set worst hold_wns [expr {min([dict get $worst hold_wns], $hold)}]
    dict set worst hold_tns [expr {min([dict get $worst hold_tns], $hold_total)}]
  }
}
dict for {name value} $worst {
  puts $figures [format "%-22s %.3f" ${name}_ns $value]
}

# AREA
# Cell area counts standard cells without fillers, pads and macros.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getType] {
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
    CORE_SPACER - PAD* - COVER* - ENDCAP* {}
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $figures [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $figures [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "%-22s %d" hold_buffers $hold_count]
puts $figures [format "%-22s %.2f" hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}]]

# CLOCK TREE
# Insertion of the core clock from its pad, rising edge, slow corner. The
# pin arrivals below take the latest clock at each pin, which in test modes
# is the scan clock, so they serve for differences only.
set_mode [lindex $::flow_modes 0]
with_output_to_variable latency { report_clock_latency -clock adc_clk -scenes [scene_name [lindex $::flow_modes 0] slow] }
regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency -> earliest latest
puts $figures [format "%-22s %.3f" insertion_max_ns $latest]
puts $figures [format "%-22s %.3f" insertion_min_ns $earliest]

set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "is_clock"]
set macro_pin_names [lmap pin $macro_clock_pins { get_full_name $pin }]
set register_arrival [dict create]
foreach pin [all_registers -clock [get_clocks adc_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $macro_pin_names} continue
  dict set register_arrival $name [get_property $pin arrival_max_rise]
}
set arrivals [dict values $register_arrival]
puts $figures [format "%-22s %.3f" register_skew_ns \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# SRAM CLOCK ADVANCE
# For each macro, the mean arrival at the registers that drive its inputs
# less the arrival at its own clock pin.
set advances {}
foreach macro $macro_cells {
  set feeding [dict create]
  foreach input [get_pins -of_objects $macro -filter "direction == input && !is_clock"] {
    foreach start [get_fanin -to $input -startpoints_only] {
      set name [get_full_name $start]
      if {[dict exists $register_arrival $name]} {
        dict set feeding $name [dict get $register_arrival $name]
      }
    }
  }
  if {[dict size $feeding] == 0} continue
  set feeding_mean [expr {[tcl::mathop::+ {*}[dict values $feeding]] / [dict size $feeding]}]
  set clock_pin [lindex [get_pins -of_objects $macro -filter "is_clock"] 0]
  set advance [expr {$feeding_mean - [get_property $clock_pin arrival_max_rise]}]
  lappend advances $advance
  puts $figures [format "sram_advance %-40s %.3f (%d registers)" [get_full_name $macro] $advance [dict size $feeding]]
}
puts $figures [format "%-22s %.3f" sram_advance_min_ns [tcl::mathfunc::min {*}$advances]]
puts $figures [format "%-22s %.3f" sram_advance_max_ns [tcl::mathfunc::max {*}$advances]]
close $figures

# WORST PATHS
set paths_file [file rootname $::figures_file]_paths.txt
set paths [open $paths_file w]
foreach mode $::flow_modes {
  set_mode $mode
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    foreach delay {max min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -group_path_count 3 -format end
      }
      puts $paths "$mode $corner $delay\n$text"
    }
  }
}
set_mode [lindex $::flow_modes 0]
foreach delay {max min} {
  with_output_to_variable text { report_checks -path_delay $delay -group_path_count 2 }
  puts $paths $text
}
close $paths

# SETTINGS
# Every input comes from the environment, which tools.mk sets.
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Pads and fillers must never stand in for logic, and the scan flops are
# left to the layout, which swaps them in after the floorplan.
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and their stored polarity, so that the
# equivalence check and the signoff RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
set source_files {}
foreach line [split [string trim $::env(SYNTH_SOURCES)]] {
  if {$line ne ""} { lappend source_files $line }
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$source_files

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# INSTANTIATED CELLS
# Pads whose input nothing reads, and clock gates that are always open, would
# otherwise be dropped as idle logic.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_lgcp*}]

# The layout flow builds its own buffer trees and places no port buffers.
set_layout_estimate -no_port_buffers

# BUILD
set out $::env(SYNTH_OUT)
synthesize -effort medium -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/$::env(SYNTH_TOP).v

# CELL COUNT
# Buffers and ties are left out of the logic count: the layout removes and
# rebuilds buffer trees, and ties follow the constants.
set count [dict create logic 0 registers 0 buffers 0 ties 0 clock_gates 0 pads 0 macros 0]
set area [dict create core 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property [get_lib_cells */$master] area]
  switch -glob $master {
    sg13g2_buf_* - sg13g2_dlygate* { set kind buffers }
    sg13g2_tie* { set kind ties }
    sg13g2_IOPad* { set kind pads }
    RM_IHPSG13_* { set kind macros }
    sg13g2_lgcp_* { set kind clock_gates }
    sg13g2_df* - sg13g2_sdf* - sg13g2_dl* { set kind registers }
    default { set kind logic }
  }
  dict incr count $kind
  if {$kind eq "macros"} {
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } elseif {$kind ne "pads"} {
    dict set area core [expr {[dict get $area core] + $cell_area}]
  }
}
dict set count logic_cells [expr {[dict get $count logic] + [dict get $count registers] + [dict get $count clock_gates]}]
set report [open $out/cell_count.txt w]
dict for {kind number} $count {
  puts $report [format "%-12s %d" $kind $number]
}
dict for {kind total} $area {
  puts $report [format "%-12s %.1f" area_$kind $total]
}
close $report

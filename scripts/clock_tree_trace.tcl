# LIBRARIES AND DESIGN
# The functional mode alone, at the slow corner, as in the stage figures.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(FLOW_MODES) func
source flow/modes.tcl

# PARASITICS
# extracted is the flow's extraction, on the cut resistance that the
# database carries. signoff gives the cuts the kit's resistance and scales
# the capacitance by the slow corner's factor, as the ECO does with
# ECO_PARASITICS set to signoff.
proc extract {cuts scale} {
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  if {$scale != 1.0} {
    set spef [file rootname $::env(TRACE_OUT)].spef
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner slow $spef
    file delete $spef
  }
  set_load 0 [get_nets -of_objects [get_ports *]]
}

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract {} 1.0 }
  signoff { extract $::env(ECO_CUT_RESISTANCE) [dict get $::env(ECO_CAP_SCALE) slow] }
  default { utl::error FLW 991 "Unknown parasitics $::env(PARASITICS)." }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TRACE_OUT) w]
puts $report "database $::env(DB_IN), parasitics $::env(PARASITICS)"

# TREE
# Walked from the core clock's pad. Registers, macros and the forwarded
# clock's output pad end it; every other cell is part of the tree.
set port_net [[$block findBTerm adc_clk] getNet]
set tree_input [dict create]
set sinks {}
set nets [list $port_net]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *df* [$master getName]] || [$master getType] eq "BLOCK"
        || [string match *IOPadOut* [$master getName]]} {
      lappend sinks $iterm
      continue
    }
    if {[dict exists $tree_input [$inst getName]]} continue
    set outputs [lmap output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      set output
    }]
    if {![llength $outputs]} continue
    dict set tree_input [$inst getName] $iterm
    foreach output $outputs {
      lappend nets [$output getNet]
    }
  }
}

proc kind {inst} {
  set name [[$inst getMaster] getName]
  foreach {pattern kind} {*_buf_* buffer *_inv_* inverter *lgcp* gate *mux* mux *IOPad* pad} {
    if {[string match $pattern $name]} { return $kind }
  }
  return other
}

set kinds [dict create]
set wire_length 0.0
dict for {name iterm} $tree_input {
  set inst [$iterm getInst]
  dict incr kinds [kind $inst]
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    set wire [[$output getNet] getWire]
    if {$wire ne "NULL"} { set wire_length [expr {$wire_length + [$wire getLength] / double($dbu)}] }
  }
}
dict for {kind count} $kinds {
  puts $report [format "tree %-9s %d" $kind $count]
}
puts $report [format "tree routed_wire_um %.0f" $wire_length]

# CHAINS
# From the pad to a sink, as {driver load} pairs. Inverters swap the edge,
# so each pin is timed on the edge that the clock's rising edge becomes.
proc chain {sink} {
  set steps {}
  set load $sink
  while {[$load getNet] ne $::port_net} {
    set driver {}
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    set steps [linsert $steps 0 [list $driver $load]]
    set load [dict get $::tree_input [[$driver getInst] getName]]
  }
  return $steps
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm inverted} {
  set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
  get_property [sta::find_pin [pin_name $iterm]] $edge
}

# Each step as {driver master x y fanout wire_um cell_ns wire_ns arrival_ns part}.
# The part is where the step lies: before the test mux, the mux, after it up
# to a clock gate, or from the gate on. The constraints' driving cell on the clock
# port gives the pad's input its own arrival, listed as the board's row.
proc timed_chain {sink} {
  set rows {}
  set inverted 0
  set part trunk
  foreach step [chain $sink] {
    lassign $step driver load
    set inst [$driver getInst]
    set input [dict get $::tree_input [$inst getName]]
    set time_in [arrival $input $inverted]
    if {[kind $inst] eq "pad"} {
      lappend rows [list [pin_name $input] board 0.0 0.0 0 0.0 0.0 0.0 $time_in trunk]
    }
    if {[kind $inst] eq "inverter"} { set inverted [expr {!$inverted}] }
    set time_out [arrival $driver $inverted]
    set time_load [arrival $load $inverted]
    set row_part [expr {[kind $inst] eq "mux" ? "mux" : $part}]
    if {[kind $inst] eq "mux"} { set part tree }
    if {[kind $inst] eq "gate"} { set part gated; set row_part gated }
    set box [$inst getBBox]
    set wire [[$driver getNet] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
    lappend rows [list [pin_name $driver] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] \
      [expr {[llength [[$driver getNet] getITerms]] - 1}] $length \
      [expr {$time_out - $time_in}] [expr {$time_load - $time_out}] $time_load $row_part]
  }
  return $rows
}

proc chain_sums {rows} {
  set sums [dict create levels 0 cell 0.0 wire 0.0 trunk 0.0 mux 0.0 tree 0.0 gated 0.0]
  foreach row $rows {
    lassign $row pin master x y fanout length cell wire arrival part
    if {$master eq "board"} {
      dict set sums trunk $arrival
      continue
    }
    if {[string match *_buf_* $master] || [string match *_inv_* $master]} { dict incr sums levels }
    dict set sums cell [expr {[dict get $sums cell] + $cell}]
    dict set sums wire [expr {[dict get $sums wire] + $wire}]
    dict set sums $part [expr {[dict get $sums $part] + $cell + $wire}]
  }
  return $sums
}

proc print_chain {label sink} {
  puts $::report "\n$label [pin_name $sink]"
  puts $::report [format "  %-56s %-15s %7s %7s %3s %7s %6s %6s %6s" \
    driver type x_um y_um fo wire_um cell wire arrival]
  set rows [timed_chain $sink]
  foreach row $rows {
    lassign $row pin master x y fanout length cell wire arrival
    if {$master eq "board"} {
      puts $::report [format "  %-56s %-15s %47.3f" $pin "(board driver)" $arrival]
      continue
    }
    puts $::report [format "  %-56s %-15s %7.1f %7.1f %3d %7.1f %6.3f %6.3f %6.3f" \
      [string range $pin end-55 end] [string range $master 7 end] $x $y $fanout $length $cell $wire $arrival]
  }
  set sums [chain_sums $rows]
  puts $::report [format "  levels %d, cell %.3f ns, wire %.3f ns" \
    [dict get $sums levels] [dict get $sums cell] [dict get $sums wire]]
}

# Means over a group of sinks.
proc summary {label group} {
  set total [dict create arrival 0.0 levels 0.0 cell 0.0 wire 0.0 trunk 0.0 mux 0.0 tree 0.0 gated 0.0]
  set histogram [dict create]
  set arrivals {}
  foreach sink $group {
    set rows [timed_chain $sink]
    set sums [chain_sums $rows]
    dict incr histogram [dict get $sums levels]
    dict for {key value} $sums {
      dict set total $key [expr {[dict get $total $key] + $value}]
    }
    set arrival [lindex $rows end 8]
    dict set total arrival [expr {[dict get $total arrival] + $arrival}]
    lappend arrivals $arrival
  }
  set count [llength $group]
  set line [format "%-10s %5d  min %.3f max %.3f" $label $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach key {arrival levels cell wire trunk mux tree gated} {
    append line [format "  %s %.3f" $key [expr {[dict get $total $key] / $count}]]
  }
  puts $::report $line
  set levels [lmap key [lsort -integer [dict keys $histogram]] { string cat $key: [dict get $histogram $key] }]
  puts $::report "           levels by sink $levels"
}

# PORT REGISTERS
# The ADC inputs' capture registers and the registers behind the host
# outputs.
set port_pins {}
foreach pin [get_fanout -from [get_ports {adc_meas[*] adc_ref[*]}] -endpoints_only] {
  if {[regsub {/D$} [get_full_name $pin] /CLK name]} { lappend port_pins $name }
}
foreach pin [get_fanin -to [get_ports {host_data[*] host_valid}] -startpoints_only] {
  if {[string match */CLK [get_full_name $pin]]} { lappend port_pins [get_full_name $pin] }
}
set port_sinks [lmap name [lsort -unique $port_pins] { sta::sta_to_db_pin [sta::find_pin $name] }]
set registers {}
set macros {}
foreach sink $sinks {
  set type [[[$sink getInst] getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $sink
  } elseif {[string match *df* [[[$sink getInst] getMaster] getName]]} {
    lappend registers $sink
  }
}

# FIGURES
with_output_to_variable latency { report_clock_latency -clock adc_clk -scenes slow }
regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency -> earliest latest
puts $report [format "insertion max %.3f min %.3f" $latest $earliest]
puts $report "\ngroup      sinks  arrival (ns), mean levels, mean cell and wire delay, and mean delay by part"
summary ports $port_sinks
summary registers $registers
summary macros $macros

set by_arrival [lsort -real -index 1 [lmap sink $port_sinks { list $sink [lindex [timed_chain $sink] end 8] }]]
print_chain "latest port register" [lindex $by_arrival end 0]
print_chain "median port register" [lindex $by_arrival [expr {[llength $by_arrival] / 2}] 0]
set by_arrival [lsort -real -index 1 [lmap sink $macros { list $sink [lindex [timed_chain $sink] end 8] }]]
print_chain "earliest macro" [lindex $by_arrival 0 0]
close $report

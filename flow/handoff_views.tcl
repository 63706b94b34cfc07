# LIBRARIES AND DESIGN
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(HANDOFF_DIR)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/edm_chip.lef

# CONSTRAINTS BY MODE
# Each mode's constraints as read with the clock tree in place, flattened
# into one file.
set ::clock_tree_built 1
foreach mode $::env(FLOW_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  write_sdc -mode $mode $out/edm_chip_$mode.sdc
}

# PARASITICS
# The nets between pads and bond pads have no wire of their own, which the
# extractor counts as open, so it is told to keep the result (SPEF_EXTRACT_ARGS).
# Sign-off's parasitics come one corner a session, with the timing models.
if {$::env(HANDOFF_PARASITICS) ne "signoff"} {
  extract_parasitics {*}$::env(SPEF_EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/edm_chip.spef
}

# PHYSICAL-ONLY MASTERS
# Chosen by LEF class: fillers, antenna diodes, pad fillers, corners and bond
# pads. A master outside these classes without a timing model would reach
# the simulation netlist unnoticed, so it stops the script.
set physical_classes {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_FEEDTHROUGH CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_masters {}
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr instances [[$inst getMaster] getName]
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set type [$master getType]
    set physical 0
    foreach class $physical_classes {
      if {[string match $class $type]} {
        set physical 1
      }
    }
    if {$physical} {
      lappend physical_masters $name
    } elseif {[dict exists $instances $name] && [get_lib_cells -quiet */$name] eq ""} {
      error "master $name ($type) has instances but no timing model"
    }
    dict set master_type $name $type
    dict set master_physical $name $physical
  }
}

# NETLISTS
# The LVS netlist holds every instance with its supply pins, the simulation
# netlist the logic, registers, clock gates, pads and macros.
write_verilog -include_pwr_gnd $out/edm_chip_lvs.v
write_verilog -remove_cells $physical_masters $out/edm_chip_sim.v

# CELL TABLE
# Instances of each master in the database, and the netlists that must hold
# them.
set table [open $::env(CELL_TABLE) w]
puts $table [join {master type instances netlists} \t]
foreach name [lsort [dict keys $instances]] {
  set netlists [expr {[dict get $master_physical $name] ? "lvs" : "lvs,sim"}]
  puts $table [join [list $name [dict get $master_type $name] [dict get $instances $name] $netlists] \t]
}
close $table

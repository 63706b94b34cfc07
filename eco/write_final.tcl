# FINAL DATABASE
# The spliced DEF becomes the final database, DEF and netlist, written as
# the final stage writes them. Pads' bond pads, corners, fillers and diodes
# have no function and stay out of the netlist.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern $::env(ECO_PHYSICAL_ONLY) {
      if {[string match $pattern $name]} { lappend physical_only $name }
    }
  }
}
write_verilog $::env(ECO_VERILOG_OUT) -remove_cells $physical_only

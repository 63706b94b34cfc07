read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
if {[info exists ::env(VERILOG_OUT)]} {
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(VERILOG_OUT)
}

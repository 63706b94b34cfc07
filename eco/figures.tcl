# FLOW PARASITICS
# The stage figures as the flow's extraction gives them.
source flow/report_stage.tcl

# SIGN-OFF PARASITICS
# The kit's cut resistance, and each corner's capacitance scale in the
# capacitance unit of the SPEF that its scenes read, as release 1.1's ECO
# stage extracts.
set tech [ord::get_db_tech]
dict for {name ohms} $::env(ECO_CUT_RESISTANCE) {
  [$tech findLayer $name] setResistance $ohms
}
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_FIGURES)].spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
dict for {corner scale} $::env(ECO_CAP_SCALE) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 987 "No capacitance unit of 1 PF in $spef."
  }
  set file [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  foreach mode $::flow_modes {
    read_spef -corner [scene_name $mode $corner] [file rootname $spef]_$corner.spef
  }
}
foreach mode $::flow_modes {
  set_mode $mode
  set_load 0 [get_nets -of_objects [get_ports *]]
}
set_mode [lindex $::flow_modes 0]
stage_figures annotated $::env(ECO_FIGURES)

# SIGN-OFF PARASITICS
# The platform's setRC.tcl writes its via values for estimates into the
# database's cut layers (2 ohm a cut, a tenth of the kit's), and the extractor
# takes via resistance from there. For the extraction the cuts get the kit's
# values back, and each corner then reads the result with sign-off's
# capacitance scale for that corner, carried in the SPEF's capacitance unit.
proc signoff_parasitics {} {
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name ohms} $::env(ECO_CUT_RESISTANCE) {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(DB_OUT)].spef
  write_spef $spef
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }

  # Each scene takes its corner's file: read_spef -corner names one scene.
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::env(ECO_CAP_SCALE) {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 971 "No capacitance unit of 1 PF in $spef."
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    foreach mode $::flow_modes {
      read_spef -corner [scene_name $mode $corner] $corner_spef
    }
  }

  # As in the stage figures, the nets between pads and bond pads carry no
  # capacitance.
  foreach mode $::flow_modes {
    set_mode $mode
    set_load 0 [get_nets -of_objects [get_ports *]]
  }
  set_mode [lindex $::flow_modes 0]
}

# ROUTED DESIGN AS IT STANDS
# With ECO_PARASITICS set to signoff, the figures are taken again on
# sign-off's parasitics, and the ECO judges by those.
source flow/report_stage.tcl
if {$::env(ECO_PARASITICS) eq "signoff"} {
  signoff_parasitics
  stage_figures annotated $::env(FIGURES_OUT)
}

# SHORTFALLS
# Slack is read in every mode and at both corners on extracted wires. A
# round of edits starts where setup or hold is short of its ECO margin. The
# hold margin covers coupling, which sign-off timing does not analyse, and
# the few picoseconds by which sign-off's extraction differs from this one.
set block [ord::get_db_block]
proc logic_cells {block} {
  llength [lsearch -all -inline -not -exact [lmap inst [$block getInsts] { [$inst getMaster] getType }] CORE_SPACER]
}
set cells_before [logic_cells $block]
set setup_miss 0
set hold_miss 0
foreach mode $::flow_modes {
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    if {[worst_slack -max -scene $scene] < $::env(ECO_SETUP_MARGIN)} { set setup_miss 1 }
    if {[worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} { set hold_miss 1 }
  }
}

# DESIGN RULES
# A release may also have slew, capacitance and fanout repaired on the
# routed design (ECO_DESIGN_RULES, the margin in percent of each limit),
# where drivers that power recovery made smaller on global routes meet
# longer extracted wires.
set rules_miss 0
if {[info exists ::env(ECO_DESIGN_RULES)] && $::env(ECO_DESIGN_RULES) ne ""} {
  foreach mode $::flow_modes {
    set_mode $mode
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
      set rules_miss 1
    }
  }
  set_mode [lindex $::flow_modes 0]
}

# RELEASE EDITS
# A release may add edits of its own (ECO_EDIT_TCL), made ahead of the
# repair in the same round.
set release_edits 0
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
  set release_edits [release_edit_count]
}

# REPAIR
if {$setup_miss || $hold_miss || $rules_miss || $release_edits} {
  remove_fillers
  global_route -start_incremental
  if {$release_edits} {
    release_edit
  }
  if {$rules_miss} {
    repair_design -slew_margin $::env(ECO_DESIGN_RULES) -cap_margin $::env(ECO_DESIGN_RULES)
  }
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
}
set added [expr {[logic_cells $block] - $cells_before}]
utl::info FLW 970 "ECO: setup miss $setup_miss, hold miss $hold_miss, design rules miss $rules_miss, $added cells added, $release_edits release edits."

# ROUTING
# Only the nets that the edits touched are routed again, and antennas are
# checked on them before the fillers go back.
if {$added != 0 || $setup_miss || $hold_miss || $rules_miss || $release_edits} {
  detailed_route -output_drc $::env(ECO_MARKERS) -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_MARKERS) -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(DB_OUT)

# ROUTED DESIGN AFTER THE ECO
if {$::env(ECO_PARASITICS) eq "signoff"} {
  signoff_parasitics
  stage_figures annotated $::env(ECO_AFTER)
} else {
  stage_figures extracted $::env(ECO_AFTER)
}

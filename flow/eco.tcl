# ROUTED DESIGN AS IT STANDS
source flow/report_stage.tcl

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

# REPAIR
if {$setup_miss || $hold_miss} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
}
set added [expr {[logic_cells $block] - $cells_before}]
utl::info FLW 970 "ECO: setup miss $setup_miss, hold miss $hold_miss, $added cells added."

# ROUTING
# Only the nets that the edits touched are routed again, and antennas are
# checked on them before the fillers go back.
if {$added != 0 || $setup_miss || $hold_miss} {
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
stage_figures extracted $::env(ECO_AFTER)

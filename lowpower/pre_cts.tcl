# SRAM CLOCK ADVANCE
source flow/cts_offset.tcl

# CLOCK GATES AT THEIR REGISTERS
# The placer puts a clock gate beside the logic of its enable, which can be
# hundreds of microns from the registers that it clocks, and the tree behind
# the gate then spans that distance on every open cycle. Each gate moves to
# the median of its registers, and the enable wire takes the distance.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_lgcp* [[$inst getMaster] getName]]} { continue }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} { continue }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 962 "$moved clock gates moved to the median of their registers."

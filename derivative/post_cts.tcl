# FAR CLOCK LEAVES
# The tree builder can give a leaf a register hundreds of microns away and
# size the leaf's cell for the estimated wire, which the routed wire then
# outgrows: on sp-5 a leaf inverter of size 4 with one register 235 um away
# gave 238 ps at its registers at the typical corner, against 150. A leaf
# whose farthest load lies more than CTS_LEAF_REACH from it takes the
# strongest cell of its kind before the tree's timing is repaired.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CTS_LEAF_REACH)]
set strongest [dict create sg13g2_inv sg13g2_inv_16 sg13g2_buf sg13g2_buf_16]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set load_box [[$load getInst] getBBox]
      set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) \
        + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
      if {$distance > $far} { set far $distance }
    }
  }
  if {$far <= $reach} { continue }

  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(?:inv|buf))_[0-9]+$} $master -> kind]} {
    utl::error FLW 996 "Clock leaf [$inst getName] is a $master, neither an inverter nor a buffer."
  }
  set target [dict get $strongest $kind]
  if {$master ne $target} {
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr resized
  }
}
utl::info FLW 997 "$resized clock leaves with a load beyond $::env(CTS_LEAF_REACH) um take the strongest cell of their kind."

source flow/cts_repair.tcl

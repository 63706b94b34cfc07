set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER CONTENTS
# Kind, master, count in each cluster, and the constant its inputs are tied
# to. NAND and AND inputs are tied high, so that every cluster offers both
# constants to a fix. A flop has its clock and reset tied low: it stays in
# reset, and no clock tree ever reaches it.
set spare_kinds {
  nand2 sg13g2_nand2_1   2 hi
  and2  sg13g2_and2_1    1 hi
  nor2  sg13g2_nor2_1    2 lo
  or2   sg13g2_or2_1     1 lo
  inv   sg13g2_inv_1     2 lo
  xor2  sg13g2_xor2_1    1 lo
  mux2  sg13g2_mux2_1    1 lo
  a21o  sg13g2_a21o_1    1 lo
  buf   sg13g2_buf_2     1 lo
  flop  sg13g2_dfrbp_1   2 lo
  diode sg13g2_antennanp 1 lo
}
set tie_masters {lo sg13g2_tielo hi sg13g2_tiehi}
set tie_fanout 8    ;# the kit's max_fanout

proc input_pins {master} {
  lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }
}

# Members of one cluster as {suffix master constant}, ties last.
set members {}
set inputs [dict create lo 0 hi 0]
foreach {kind master_name count constant} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 985 "No master $master_name for spare cells." }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index $master $constant]
    dict incr inputs $constant [llength [input_pins $master]]
  }
}
set tie_index 0
dict for {constant master_name} $tie_masters {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} { utl::error FLW 985 "No master $master_name for spare cells." }
  set ties [expr {([dict get $inputs $constant] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend members [list tie_$tie_index [[ord::get_db] findMaster $master_name] $constant]
    incr tie_index
  }
}

# CLUSTER SHAPE
# The members are packed into a few rows, widest first, each into the row
# that is shortest so far. The cluster is as wide as its longest row.
set cluster_rows 3
set row_widths [lrepeat $cluster_rows 0]
set row_members [lrepeat $cluster_rows {}]
foreach member [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members] {
  set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_members $shortest [concat [lindex $row_members $shortest] [list $member]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[lindex $member 1] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_area 0.0
foreach member $members {
  set master [lindex $member 1]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CHANNEL
# The logic lies between the strips: above the lowest top edge of the
# south strip and below the highest bottom edge of the north strip.
set south_tops {}
set north_bottoms {}
set ::spare_obstacles {}
set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set fixed_cell [expr {[$master isCore] && [$inst getPlacementStatus] in {FIXED FIRM LOCKED}}]
  if {[$master getType] ne "BLOCK" && !$fixed_cell} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend ::spare_obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$fixed_cell} continue
  lappend ::spare_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] == [$core yMin]} { lappend south_tops [$box yMax] }
  if {[$box yMax] == [$core yMax]} { lappend north_bottoms [$box yMin] }
}
if {![llength $south_tops] || ![llength $north_bottoms]} {
  utl::error FLW 986 "No macro strips along the north and south core edges."
}
set channel_yl [tcl::mathfunc::min {*}$south_tops]
set channel_yh [tcl::mathfunc::max {*}$north_bottoms]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend ::spare_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# ROWS
# Row pieces by height, within the channel. Every piece shares one site grid.
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set site [$row getSite]
  if {[$site getClass] ne "CORE"} continue
  set box [$row getBBox]
  if {[$box yMin] < $channel_yl || [$box yMax] > $channel_yh} continue
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::spare_site [$site getWidth]
  set ::spare_row_height [$site getHeight]
  set ::spare_grid_origin [lindex [$row getOrigin] 0]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set ::spare_cluster_rows $cluster_rows
set ::spare_cluster_width $cluster_width

proc subtract_span {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} { lappend kept $span; continue }
    if {$low > $a} { lappend kept [list $a $low] }
    if {$high < $b} { lappend kept [list $high $b] }
  }
  return $kept
}

proc intersect_spans {first second} {
  set common {}
  foreach one $first {
    foreach other $second {
      set a [expr {max([lindex $one 0], [lindex $other 0])}]
      set b [expr {min([lindex $one 1], [lindex $other 1])}]
      if {$a < $b} { lappend common [list $a $b] }
    }
  }
  return $common
}

# Lower left corner, in DBU, of the free place on consecutive rows nearest
# to the point given, as {x y distance}. Clusters taken so far count as
# obstacles.
proc spare_spot {x y} {
  set site $::spare_site
  set width $::spare_cluster_width
  set height [expr {$::spare_cluster_rows * $::spare_row_height}]
  set best {}
  set best_distance inf
  set row_count [llength $::spare_row_ys]
  for {set first 0} {$first + $::spare_cluster_rows <= $row_count} {incr first} {
    set bottom [lindex $::spare_row_ys $first]
    set dy [expr {abs($bottom + $height / 2.0 - $y)}]
    if {$dy >= $best_distance} continue
    set spans [lmap piece [dict get $::spare_rows $bottom] { lrange $piece 0 1 }]
    for {set step 1} {$step < $::spare_cluster_rows} {incr step} {
      set level [expr {$bottom + $step * $::spare_row_height}]
      if {![dict exists $::spare_rows $level]} { set spans {}; break }
      set spans [intersect_spans $spans [lmap piece [dict get $::spare_rows $level] { lrange $piece 0 1 }]]
    }
    foreach box $::spare_obstacles {
      lassign $box xl yl xh yh
      if {$yl < $bottom + $height && $yh > $bottom} { set spans [subtract_span $spans $xl $xh] }
    }
    foreach span $spans {
      lassign $span a b
      set low [expr {$::spare_grid_origin + (($a - $::spare_grid_origin + $site - 1) / $site) * $site}]
      set high [expr {$::spare_grid_origin + (($b - $width - $::spare_grid_origin) / $site) * $site}]
      if {$high < $low} continue
      set wanted [expr {round($x - $width / 2.0)}]
      set wanted [expr {$::spare_grid_origin + (($wanted - $::spare_grid_origin) / $site) * $site}]
      set left [expr {min(max($wanted, $low), $high)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $bottom]
      }
    }
  }
  if {![llength $best]} { utl::error FLW 987 "No room for a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um." }
  lassign $best left bottom
  return [list $left $bottom $best_distance [expr {$left + $width / 2}] [expr {$bottom + $height / 2}]]
}

# Global placement can leave a register over a macro or its halo, which
# legalization then moves to the nearest free edge. Such a register is taken
# at that edge, inside the core.
proc outside_macros {x y} {
  lassign $::spare_core core_xl core_yl core_xh core_yh
  for {set round 0} {$round < 4} {incr round} {
    set inside 0
    foreach box $::spare_macro_boxes {
      lassign $box xl yl xh yh
      if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
      set inside 1
      set moves {}
      foreach move [list [list [expr {$xl - 1}] $y] [list [expr {$xh + 1}] $y] [list $x [expr {$yl - 1}]] [list $x [expr {$yh + 1}]]] {
        lassign $move mx my
        if {$mx < $core_xl || $mx > $core_xh || $my < $core_yl || $my > $core_yh} continue
        lappend moves [list [expr {hypot($mx - $x, $my - $y)}] $mx $my]
      }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    if {!$inside} break
  }
  return [list $x $y]
}

proc claim_spot {spot} {
  lassign $spot left bottom
  lappend ::spare_centers [lrange $spot 3 4]
  lappend ::spare_obstacles [list $left $bottom [expr {$left + $::spare_cluster_width}] \
    [expr {$bottom + $::spare_cluster_rows * $::spare_row_height}]]
}

# PLACED LOGIC
# Cell area and registers by tile. A tile is small enough that a cluster at
# its centre reaches every corner within the radius.
set radius_um 190.0    ;# 200 um for every register, less a margin for the legalizer
set radius [expr {$radius_um * $dbu}]
set pitch [expr {$radius * sqrt(2.0)}]
set channel_xl [$core xMin]
set channel_xh [$core xMax]
set columns [expr {int(ceil(($channel_xh - $channel_xl) / $pitch))}]
set levels [expr {int(ceil(($channel_yh - $channel_yl) / $pitch))}]
set tile_x [expr {double($channel_xh - $channel_xl) / $columns}]
set tile_y [expr {double($channel_yh - $channel_yl) / $levels}]

set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $registers]} { utl::error FLW 988 "No registers found for spare placement." }

set cells [dict create]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$y < $channel_yl || $y >= $channel_yh} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set logic_area [expr {$logic_area + $area}]
  set column [expr {min(int(($x - $channel_xl) / $tile_x), $columns - 1)}]
  set level [expr {int(($y - $channel_yl) / $tile_y)}]
  dict lappend cells $column,$level [list $x $y $area]
}
set registers_in [dict create]
foreach register $registers {
  lassign $register x y
  set column [expr {min(max(int(($x - $channel_xl) / $tile_x), 0), $columns - 1)}]
  set level [expr {min(max(int(($y - $channel_yl) / $tile_y), 0), $levels - 1)}]
  dict incr registers_in $column,$level
}

# CLUSTERS BY DENSITY
# A tile gets one cluster for each share of logic, up to four, and one at
# least where it holds registers. Several clusters split the tile into
# halves or quarters, and each sits at the centroid of the logic in its
# part, where the wires of a fix would be short.
set spare_share 0.01
set logic_per_cluster [expr {$cluster_area / $spare_share}]
set ::spare_centers {}
set targets {}
for {set level 0} {$level < $levels} {incr level} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile_cells [expr {[dict exists $cells $column,$level] ? [dict get $cells $column,$level] : {}}]
    set area 0.0
    foreach cell $tile_cells { set area [expr {$area + [lindex $cell 2]}] }
    set wanted [expr {min(4, int(round($area / $logic_per_cluster)))}]
    if {$wanted == 0 && [dict exists $registers_in $column,$level]} { set wanted 1 }
    if {$wanted == 0} continue
    set splits [expr {$wanted == 1 ? {1 1} : $wanted == 2 ? {2 1} : {2 2}}]
    lassign $splits split_x split_y
    set parts {}
    for {set part_y 0} {$part_y < $split_y} {incr part_y} {
      for {set part_x 0} {$part_x < $split_x} {incr part_x} {
        set sum_area 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $tile_cells {
          lassign $cell x y area
          set in_x [expr {min(int(($x - $channel_xl - $column * $tile_x) * $split_x / $tile_x), $split_x - 1)}]
          set in_y [expr {min(int(($y - $channel_yl - $level * $tile_y) * $split_y / $tile_y), $split_y - 1)}]
          if {$in_x != $part_x || $in_y != $part_y} continue
          set sum_area [expr {$sum_area + $area}]
          set sum_x [expr {$sum_x + $area * $x}]
          set sum_y [expr {$sum_y + $area * $y}]
        }
        if {$sum_area > 0} { lappend parts [list $sum_area [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]] }
      }
    }
    foreach part [lrange [lsort -real -decreasing -index 0 $parts] 0 [expr {$wanted - 1}]] {
      lappend targets [lrange $part 1 2]
    }
  }
}

# Two targets that end up on the same free rows, at a channel edge, are
# served by one cluster.
set cluster_gap [expr {$pitch / 2}]
set spots {}
foreach target $targets {
  set spot [spare_spot {*}$target]
  lassign [lrange $spot 3 4] center_x center_y
  set crowded 0
  foreach center $::spare_centers {
    if {hypot([lindex $center 0] - $center_x, [lindex $center 1] - $center_y) < $cluster_gap} { set crowded 1 }
  }
  if {$crowded} continue
  claim_spot $spot
  lappend spots $spot
}

# REACH
# Where a register is still beyond the radius, a cluster is added at the
# farthest one until none is left.
set nearest {}
foreach register $registers {
  lassign $register x y
  set best inf
  foreach center $::spare_centers {
    set best [expr {min($best, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
  }
  lappend nearest $best
}
while {1} {
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest <= $radius} break
  set index [lsearch -exact $nearest $farthest]
  set register [lindex $registers $index]
  set spot [spare_spot {*}$register]

  # Only a register that no spot within the radius serves is moved out of a
  # macro, so that layouts that never needed it keep their clusters.
  if {[lindex $spot 2] > $radius} {
    set moved [outside_macros {*}$register]
    if {$moved ne $register} {
      utl::info FLW 995 [format "Register at (%.3f, %.3f) um lies over a macro or halo after global placement and is taken at (%.3f, %.3f) um." \
        [expr {[lindex $register 0] / 1000.0}] [expr {[lindex $register 1] / 1000.0}] \
        [expr {[lindex $moved 0] / 1000.0}] [expr {[lindex $moved 1] / 1000.0}]]
      set registers [lreplace $registers $index $index $moved]
      set register $moved
      set spot [spare_spot {*}$register]
    }
  }
  claim_spot $spot
  if {[lindex $spot 2] > $radius} {
    utl::error FLW 989 "No room for a spare cluster within $radius_um um of the register at ([expr {[lindex $register 0] / 1000.0}], [expr {[lindex $register 1] / 1000.0}]) um."
  }
  lappend spots $spot
  lassign [lindex $::spare_centers end] center_x center_y
  set nearest [lmap register $registers distance $nearest {
    expr {min($distance, hypot($center_x - [lindex $register 0], $center_y - [lindex $register 1]))}
  }]
}

# INSERT
# Every input is tied within its own cluster, at most eight to a tie, and
# every output is left without a net, so that a fix can take any spare by
# changes in metal alone. Gates and ties are kept from resizing and removal.
# Flops are not, because the tree builder stops on a kept register.
set table [open $::env(REPORTS_DIR)/spare_cells.tsv w]
puts $table [join {cluster x_um y_um instance master inst_x_um inst_y_um orientation} \t]
set cluster 0
foreach spot $spots {
  lassign $spot left bottom
  set prefix spare_c$cluster
  set center_x [expr {($left + $cluster_width / 2) / double($dbu)}]
  set center_y [expr {($bottom + $cluster_rows * $::spare_row_height / 2) / double($dbu)}]

  set tie_nets [dict create lo {} hi {}]
  set tie_loads [dict create]
  foreach member $members {
    lassign $member suffix master constant
    if {![string match tie_* $suffix]} continue
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    set net [odb::dbNet_create $block ${prefix}_${constant}_[llength [dict get $tie_nets $constant]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    dict lappend tie_nets $constant $net
    dict set tie_loads $net 0
  }

  foreach member $members {
    lassign $member suffix master constant
    if {[string match tie_* $suffix]} continue
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    foreach pin [input_pins $master] {
      set net {}
      foreach candidate [dict get $tie_nets $constant] {
        if {[dict get $tie_loads $candidate] < $tie_fanout} { set net $candidate; break }
      }
      [$inst findITerm $pin] connect $net
      dict incr tie_loads $net
    }
  }

  set y $bottom
  foreach row $row_members {
    set orient [lindex [lindex [dict get $::spare_rows $y] 0] 2]
    set x $left
    foreach member $row {
      set inst [$block findInst ${prefix}_[lindex $member 0]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts $table [join [list $prefix [format %.3f $center_x] [format %.3f $center_y] [$inst getName] \
        [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $orient] \t]
      if {![string match flop_* [lindex $member 0]]} { set_dont_touch [get_cells [$inst getName]] }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    set y [expr {$y + $::spare_row_height}]
  }
  dict for {net loads} $tie_loads { set_dont_touch [get_nets [$net getName]] }
  incr cluster
}
close $table
global_connect

set spare_area [expr {$cluster * $cluster_area}]
set farthest_um [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]
utl::info FLW 984 [format "Placed %d spare clusters of %d cells, %.0f um2 (%.2f%% of %.0f um2 of placed logic); every register within %.0f um of one." \
  $cluster [llength $members] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area $farthest_um]

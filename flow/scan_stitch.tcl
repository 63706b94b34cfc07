source [file join [file dirname [info script]] scan_common.tcl]

set chain_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SCAN FLOPS BY GROUP
# Every chain runs through the groups 3, 2, 1 and 0 from scan_in to scan_out
# and takes an equal share of each group.
# A synchronizer's first stage travels with its second stage, so that it
# feeds only that stage in the chain as well.
set members [dict create 0 {} 1 {} 2 {} 3 {}]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  dict set flops [$inst getName] $inst
}
set partner_of [dict create]
dict for {name inst} $flops {
  if {[regsub {u_stage1} $name u_stage2 partner] && [dict exists $flops $partner]
      && [scan_group $inst] == [scan_group [dict get $flops $partner]]} {
    dict set partner_of $name $partner
    dict set partner_of $partner {}
  }
}
dict for {name inst} $flops {
  set group [scan_group $inst]
  if {$group < 0} { utl::error FLW 940 "Scan flop $name has no group clock gate." }
  if {![dict exists $partner_of $name]} {
    dict lappend members $group [list $inst]
  } elseif {[dict get $partner_of $name] ne ""} {
    dict lappend members $group [list $inst [dict get $flops [dict get $partner_of $name]]]
  }
}

# ORDER BY PLACE
# Units are sorted along a serpentine of horizontal bands, whose height
# follows the spacing of a group's flops, and every group is cut into eight
# runs along it. Chain i takes run i of each group, so it stays in one region.
proc unit_center {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set runs [dict create]
set total 0
foreach group {0 1 2 3} {
  set units [dict get $members $group]
  set count 0
  foreach unit $units { incr count [llength $unit] }
  incr total $count
  if {$count == 0} { utl::error FLW 941 "Group $group has no scan flops." }
  set band [expr {max(1, int(2 * sqrt(double([$core dx]) * [$core dy] / $count)))}]
  set keyed {}
  foreach unit $units {
    lassign [unit_center $unit] x y
    set row [expr {($y - [$core yMin]) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  dict set runs $group [lmap entry $ordered { lindex $entry 2 }]
  dict set sizes $group $count
}

# PLANNED LENGTHS
# Each group is split as evenly as its count allows, and the odd flops of
# successive groups go to successive chains, so that chain lengths differ by
# one at most.
set next_extra 0
set plan [dict create]
foreach group {3 2 1 0} {
  set count [dict get $sizes $group]
  set base [expr {$count / $chain_count}]
  set extra [expr {$count % $chain_count}]
  set lengths [lrepeat $chain_count $base]
  for {set k 0} {$k < $extra} {incr k} {
    set chain [expr {($next_extra + $k) % $chain_count}]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  }
  set next_extra [expr {($next_extra + $extra) % $chain_count}]
  dict set plan $group $lengths
}

# CUT INTO RUNS
# A cut inside a synchronizer pair moves one place on, and the next run of
# that group gives the place back.
set chains [lrepeat $chain_count {}]
foreach group {3 2 1 0} {
  set units [dict get $runs $group]
  set lengths [dict get $plan $group]
  set position 0
  set carry 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {[lindex $lengths $chain] - $carry}]
    set piece {}
    set taken 0
    while {$position < [llength $units] && ($taken < $target || $chain == $chain_count - 1)} {
      set unit [lindex $units $position]
      lappend piece $unit
      incr taken [llength $unit]
      incr position
    }
    set carry [expr {$taken - $target}]

    # Runs alternate in direction so that one group's run ends where the
    # next one starts.
    if {$group % 2 == 0} { set piece [lreverse $piece] }
    lset chains $chain [concat [lindex $chains $chain] $piece]
  }
}

# Adds a multiplexer between the logic and an output pad: the logic on A0,
# the chain end on A1, selected by test mode.
proc add_scan_mux {chain pad_net chain_end test_mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pad_pin {}
  foreach iterm [$pad_net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad_pin $iterm }
  }
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] scan_out_mux_$chain]
  set mux_net [odb::dbNet_create $block scan_out_$chain]
  $pad_pin disconnect
  $pad_pin connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm A1] connect $chain_end
  [$mux findITerm S] connect $test_mode

  # It starts on the core edge nearest its pad.
  set pad_box [[$pad_pin getInst] getBBox]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
}

# CONNECT
set test_mode [pad_core_net test_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tgroup\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [pad_core_net adc_meas\[$chain\]]
  set position 0
  set last_unit {}
  foreach unit [lindex $chains $chain] {
    foreach inst $unit {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [register_output $inst]
      puts $report "$chain\t$position\t[scan_group $inst]\t[$inst getName]"
      incr position
    }
    set last_unit $unit
  }
  if {[llength $last_unit] == 1 && [string match *u_stage1* [[lindex $last_unit 0] getName]]} {
    utl::error FLW 942 "Chain $chain ends on a synchronizer's first stage."
  }

  # SCAN OUTPUT
  # In test mode a multiplexer in front of the host data pad selects the
  # chain end. The netlist's own one is used where the RTL placed it, with
  # its tied scan input freed; else one is added beside the pad.
  set pad_net [pad_core_net host_data\[$chain\]]
  set driver [net_driver [buffered_source $pad_net]]
  set mux [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$mux ne "NULL" && [string match sg13g2_mux2_* [[$mux getMaster] getName]]
      && [buffered_source [[$mux findITerm S] getNet]] eq $test_mode} {
    set scan_pin [$mux findITerm A1]
    set tied [$scan_pin getNet]
    $scan_pin disconnect
    $scan_pin connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    continue
  }
  add_scan_mux $chain $pad_net $previous $test_mode
}
close $report
global_connect

set lengths [lmap chain $chains { llength [concat {*}$chain] }]
utl::info FLW 943 "Stitched $total scan flops into $chain_count chains of [join $lengths {, }] flops."

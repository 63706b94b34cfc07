# SCRATCH SESSION
# Release 1.1's final DEF with the patch file applied. Every net that the
# patch leaves alone is held: its wires become special wires, which the
# routers treat as fixed. Only the patched nets are routed, on the layers
# below ECO_TOP_LAYER.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# PATCH
proc net_or_dash {net} {
  if {$net eq "NULL"} { return "-" }
  return [$net getName]
}

set patch_file [open $::env(ECO_PATCH)]
set lines [split [read $patch_file] "\n"]
close $patch_file
set old_nets {}
set new_nets {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  if {[llength $line] != 4} {
    utl::error FLW 980 "Patch line is not instance, pin, old net, new net: $line"
  }
  lassign [regsub -all {\\} $line {\\\\}] inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 981 "No instance $inst_name." }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 982 "No pin $pin on $inst_name." }
  set now [net_or_dash [$iterm getNet]]
  if {$now ne $old_name} {
    utl::error FLW 983 "$inst_name/$pin is on $now, not on $old_name as the patch says."
  }
  if {$old_name ne "-"} {
    $iterm disconnect
    lappend old_nets $old_name
  }
  if {$new_name ne "-"} {
    set net [$block findNet $new_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $new_name]
      $net setSigType SIGNAL
    }
    $iterm connect $net
    lappend new_nets $new_name
  }
  puts "patched $inst_name/$pin: $old_name -> $new_name"
}

# A net that only gains pins keeps its wires and gets a branch. A net that
# loses a pin, and a new net, is routed again.
set branch_nets {}
set routed_nets [lsort -unique $old_nets]
foreach name [lsort -unique $new_nets] {
  set net [$block findNet $name]
  if {[lsearch -exact $routed_nets $name] >= 0} { continue }
  if {[$net getWire] eq "NULL"} {
    lappend routed_nets $name
  } else {
    lappend branch_nets $name
  }
}
puts "nets routed again: $routed_nets"
puts "nets that gain a branch: $branch_nets"

# The router routes a net anew if it has wire above the top layer, so a
# branch can only be added to a net that lies wholly below it.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
foreach name $branch_nets {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $itr [[$block findNet $name] getWire]
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {[$layer getRoutingLevel] > $top_level} {
        utl::error FLW 984 "$name gains a branch but has wire on [$layer getName], above $::env(ECO_TOP_LAYER)."
      }
    }
  }
}
foreach name $routed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# HELD NETS
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $itr $wire
  set count 0
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {[lsearch -exact $routed_nets $name] >= 0} { continue }
  if {[lsearch -exact $branch_nets $name] >= 0} { continue }
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes in [expr {[clock seconds] - $start}] s"

# ROUTE
set_routing_layers -signal Metal2-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_WORK)/markers.rpt -verbose 1
write_def $::env(ECO_WORK)/routed.def

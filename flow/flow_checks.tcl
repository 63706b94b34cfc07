set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $unconstrained
if {[regexp -nocase {unconstrained} $unconstrained]} {
  lappend failures "unconstrained endpoints"
}

# MACROS
# Every macro lies inside the core, on the manufacturing grid, fixed in place
# and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
  list $inst [[$inst getMaster] getType]
}] BLOCK]
foreach entry $macros {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set neighbour [lindex $other 0]
    if {$neighbour eq $inst} continue
    set other_box [$neighbour getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$neighbour getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAILED: $failure" }
  utl::error FLW 950 "[llength $failures] flow checks failed."
}
utl::info FLW 951 "Flow checks passed: constraints, [llength $macros] macros, supplies."

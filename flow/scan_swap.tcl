source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [pad_core_net scan_en]

# SWAP
# Each register behind a group clock gate becomes its scan twin, here in
# the floorplan step and on the database itself: the library command for it
# fails on this kit once the power grid exists.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9])$} $master -> q_only drive]} continue
  if {[scan_excluded $inst]} continue
  if {[scan_group $inst] < 0} {
    lappend skipped [$inst getName]
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  set name [$inst getName]

  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # Scan data loops back from the register's own output until the chains
  # are stitched after placement.
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [register_output $scan_inst]
  incr swapped
}

utl::info FLW 930 "Swapped $swapped registers to scan flops."
if {[llength $skipped]} {
  utl::warn FLW 931 "[llength $skipped] registers have no group clock gate and stay unscanned, such as [lindex $skipped 0]."
}

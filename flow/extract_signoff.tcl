# SIGN-OFF PARASITICS
# The platform's setRC.tcl leaves its estimates' via values in the database's
# cut layers (2 ohm a cut, a tenth of the kit's), and the extractor takes via
# resistance from there. For this extraction the cuts get the kit's values
# (ECO_CUT_RESISTANCE) and their own back afterwards. The corner's capacitance
# scale (ECO_CAP_SCALE, none at the typical corner) goes into the SPEF's
# capacitance unit, which is how sign-off scales the one extraction for each
# corner.
proc write_signoff_spef {corner extract_args spef} {
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name ohms} $::env(ECO_CUT_RESISTANCE) {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics {*}$extract_args -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.new
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }

  if {$corner eq "typ"} {
    file rename -force $spef.new $spef
    return
  }
  set scale [dict get $::env(ECO_CAP_SCALE) $corner]
  set raw [open $spef.new]
  set scaled [open $spef w]
  set found 0
  while {!$found && [gets $raw line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $scaled $line
  }
  fcopy $raw $scaled
  close $raw
  close $scaled
  if {!$found} {
    utl::error FLW 972 "No capacitance unit of 1 PF in $spef.new."
  }
  file delete $spef.new
}

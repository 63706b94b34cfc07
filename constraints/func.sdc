# Scan and memory test are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# Memory test is off.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] mission.tcl]

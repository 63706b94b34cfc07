# Memory test runs on the core clock with scan off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The BIST controller owns the macro ports in this mode.
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] mission.tcl]

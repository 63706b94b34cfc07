# Test mode selects the scan clock at every clock root.
set_case_analysis 1 [get_ports test_mode]
# Capture: the flops load their functional data.
set_case_analysis 0 [get_ports scan_en]
# Memory test is off.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] scan.tcl]

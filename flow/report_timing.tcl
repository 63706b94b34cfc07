# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SLACK BY CORNER
set report [open $::env(REPORT_OUT) w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
}
foreach corner {slow fast} {
  puts $report [format "%-5s hold  WNS %8.3f ns  TNS %10.3f ns" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Before the clock tree the forwarded host clock is ideal, so its own output
# pad delay is missing from the host outputs' required time. Groups are
# listed apart so that this shows.
with_output_to_variable groups {report_checks -corner slow -path_delay max -group_path_count 1 -format end}
puts $report $groups
close $report
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max

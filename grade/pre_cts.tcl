source flow/cts_offset.tcl
source grade/host_delay.tcl

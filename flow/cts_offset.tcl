# SRAM CLOCK ADVANCE
# The macro clock pins ask for a negative latency, which the tree builder
# turns into skew: the macros are clocked this much before the registers.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock"]
set_clock_latency -[expr {abs($::env(SRAM_CLOCK_ADVANCE))}] $macro_clock_pins
utl::info FLW 960 "[llength $macro_clock_pins] macro clock pins asked to lead by $::env(SRAM_CLOCK_ADVANCE) ns."

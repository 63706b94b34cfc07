# TARGETS
set utilization 0.52
set core_width_sites 4584         ;# 2,200 um, one strip of 2,074 um of macros and its gaps
set site_width 0.48
set row_height 3.78

# PAD RING
# Seal ring and bond pads take 140 um outside the pads, the pads 180 um, and
# 60 um is left between pads and core for the core ring and its straps.
set ring_depth [expr {70 + 70 + 180 + 60}]
set west_pads 25
set pad_width 80.0
set corner 180.0
set pad_margin 140.0

# AREAS
set areas [dict create]
set counts [open [lindex $argv 0]]
foreach line [split [read $counts] \n] {
  if {[llength $line] == 2} { dict set areas [lindex $line 0] [lindex $line 1] }
}
close $counts
set placed_area [expr {[dict get $areas area_core] + [dict get $areas area_macros]}]

# CORE
set core_width [expr {$core_width_sites * $site_width}]
set core_rows [expr {int(ceil($placed_area / $utilization / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]

# DIE
# The west side holds the most pads, 25 of 80 um between two corners.
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set pad_side [expr {$west_pads * $pad_width + 2 * ($corner + $pad_margin)}]
set die_height [expr {max(ceil($core_height + 2 * $ring_depth), $pad_side)}]

# Core placed in the middle of the die, on the site and row grid.
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]

# The outline is frozen with the RTL, so the die may not outgrow the
# limits' die area goal.
set limits [open [lindex $argv 1]]
set goal [regexp -inline {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} [read $limits]]
close $limits
if {[llength $goal] != 2} {
  puts stderr "No die area goal in [lindex $argv 1]."
  exit 1
}
set die_area [expr {$die_width * $die_height}]
if {$die_area > [lindex $goal 1]} {
  puts stderr [format "Die of %.0f um2 exceeds the frozen outline's %.0f um2." $die_area [lindex $goal 1]]
  exit 1
}

puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "# placed area %.0f um2 over a core of %.0f um2: %.1f%%" $placed_area \
  [expr {$core_width * $core_height}] [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# TARGETS
set utilization 0.52
set site_width 0.48
set row_height 3.78

# PAD RING
# As in release 1.0: seal ring and bond pads take 140 um outside the pads,
# the pads 180 um, and 60 um is left for the core ring and its straps.
set ring_depth [expr {70 + 70 + 180 + 60}]
set west_pads 25
set north_pads 13
set south_pads 14
set pad_width 80.0
set corner 180.0
set pad_margin 140.0

# MACRO RULES
# A strip holds one 1P 1024x64 and one 2P 256x32 with a 10 um gap. The
# correlation memory starts one halo east of the core's middle and the
# template memory follows two halos further, so the east half must hold both
# with a halo at the end.
set strip_length [expr {784.48 + 10.0 + 702.83}]
set halo 30.0
set east_half_needed [expr {$halo + 416.64 + 2 * $halo + 236.8 + $halo}]

# AREAS
set areas [dict create]
set counts [open [lindex $argv 0]]
foreach line [split [read $counts] \n] {
  if {[llength $line] == 2} { dict set areas [lindex $line 0] [lindex $line 1] }
}
close $counts
set placed_area [expr {[dict get $areas area_core] + [dict get $areas area_macros]}]

# DIE HEIGHT
# The west side holds the most pads, 25 of 80 um between two corners, and
# sets the die's height. The core takes every row that the ring leaves.
set die_height [expr {$west_pads * $pad_width + 2 * ($corner + $pad_margin)}]
set core_rows [expr {int(floor(($die_height - 2 * $ring_depth) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]

# DIE AREA GOAL
# The derivative's configuration holds the die area derived from the first
# synthesis, and the die may not outgrow it.
set limits [open [lindex $argv 1]]
set goal [regexp -inline {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} [read $limits]]
close $limits
if {[llength $goal] != 2} {
  puts stderr "No die area goal in [lindex $argv 1]."
  exit 1
}

# CORE WIDTH
# The width follows from the starting utilization, on the site grid. Where
# that would widen the die past its goal, the core keeps the widest grid
# width inside the goal, as long as the starting utilization stays within the
# floorplan check's half percent of its target.
set utilization_tolerance 0.005
set core_sites [expr {int(ceil($placed_area / $utilization / $core_height / $site_width))}]
set goal_sites [expr {int(floor((floor([lindex $goal 1] / $die_height) - 2 * $ring_depth) / $site_width))}]
if {$core_sites > $goal_sites} {
  set goal_utilization [expr {$placed_area / ($goal_sites * $site_width * $core_height)}]
  if {$goal_utilization > $utilization + $utilization_tolerance} {
    puts stderr [format "The die area goal leaves a core of %.1f um, at %.2f%% starting utilization." \
      [expr {$goal_sites * $site_width}] [expr {100.0 * $goal_utilization}]]
    exit 1
  }
  set core_sites $goal_sites
}
set core_width [expr {$core_sites * $site_width}]
if {$core_width < $strip_length} {
  puts stderr [format "Core of %.1f um is narrower than a macro strip of %.1f um." $core_width $strip_length]
  exit 1
}
if {$core_width / 2 < $east_half_needed} {
  puts stderr [format "Core of %.1f um leaves %.1f um east of its middle, and the correlation and template memories need %.1f um." \
    $core_width [expr {$core_width / 2}] $east_half_needed]
  exit 1
}

# DIE WIDTH
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set pad_span [expr {max($north_pads, $south_pads) * $pad_width}]
if {$die_width - 2 * ($corner + $pad_margin) < $pad_span} {
  puts stderr [format "The north and south pad rows need %.0f um between their corners, and the die leaves %.0f um." \
    $pad_span [expr {$die_width - 2 * ($corner + $pad_margin)}]]
  exit 1
}

# Core placed in the middle of the die, on the site and row grid.
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]

# DIE AREA CHECK
set die_area [expr {$die_width * $die_height}]
if {$die_area > [lindex $goal 1]} {
  puts stderr [format "Die of %.0f um2 exceeds the derived outline's %.0f um2." $die_area [lindex $goal 1]]
  exit 1
}

puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "# placed area %.0f um2 over a core of %.0f um2: %.1f%%" $placed_area \
  [expr {$core_width * $core_height}] [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts [format "# core %d rows of %.2f um, %d sites of %.2f um; die %.0f um2" $core_rows $row_height $core_sites $site_width $die_area]

# MACROS BY ROLE
# The two measurement buffers form strips along the north (buffer 0) and
# south (buffer 1) core edges, the measurement macros at the west (lo and hi,
# or one single-port macro in release 1.5) and the reference macro at the
# east. Correlation and template sit in the east half of the channel,
# the history at the east edge beside the host pads.
set block [ord::get_db_block]
set role [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set name [$inst getName]
  set buffer [expr {[string match *_b1_* $name] || [string match *_b1.* $name] ? 1 : 0}]
  switch -glob [$master getName] {
    RM_IHPSG13_2P_1024x32_* {
      set slot [expr {[string match *_hi* $name] ? 1 : 0}]
      dict set role strip$buffer $slot $inst
    }
    RM_IHPSG13_1P_1024x64_* { dict set role strip$buffer 0 $inst }
    RM_IHPSG13_2P_256x32_* { dict set role strip$buffer 2 $inst }
    RM_IHPSG13_1P_1024x32_* { dict set role corr $inst }
    RM_IHPSG13_1P_256x16_* { dict set role template $inst }
    RM_IHPSG13_1P_256x64_* { dict set role history $inst }
    default { utl::error FLW 910 "Macro $name of [$master getName] has no place in the floorplan." }
  }
}
foreach needed {strip0 strip1 corr template history} {
  if {![dict exists $role $needed]} { utl::error FLW 911 "No macro found for $needed." }
}

# GEOMETRY
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]
set halo 30.0
set strip_gap 10.0

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc block_box {xl yl xh yh} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
}

# STRIPS
# Pins are on the lower edge in the library view: R0 faces them south, into
# the channel, for the north strip, and MX faces them north for the south one.
set channel_yl $core_yl
set channel_yh $core_yh
foreach strip {strip0 strip1} {
  set x $core_xl
  set slots [lsort -integer [dict keys [dict get $role $strip]]]
  foreach slot $slots {
    set inst [dict get $role $strip $slot]
    lassign [macro_size $inst] width height
    if {$strip eq "strip0"} {
      place_one $inst $x [expr {$core_yh - $height}] R0
      block_box $x [expr {$core_yh - $height - $halo}] [expr {$x + $width}] [expr {$core_yh - $height}]
      set channel_yh [expr {min($channel_yh, $core_yh - $height - $halo)}]
    } else {
      place_one $inst $x $core_yl MX
      block_box $x [expr {$core_yl + $height}] [expr {$x + $width}] [expr {$core_yl + $height + $halo}]
      set channel_yl [expr {max($channel_yl, $core_yl + $height + $halo)}]
    }
    set x [expr {$x + $width}]

    # Nothing is placed in the narrow gap between neighbours.
    if {$slot != [lindex $slots end]} {
      if {$strip eq "strip0"} {
        block_box $x [expr {$core_yh - $height - $halo}] [expr {$x + $strip_gap}] $core_yh
      } else {
        block_box $x $core_yl [expr {$x + $strip_gap}] [expr {$core_yl + $height + $halo}]
      }
      set x [expr {$x + $strip_gap}]
    }
  }
}

# CHANNEL MACROS
# These stand free in the channel with a halo on every side.
proc place_free {inst x y orientation halo} {
  lassign [macro_size $inst] width height
  place_one $inst $x $y $orientation
  block_box [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]
}

set channel_height [expr {$channel_yh - $channel_yl}]
set east_half [expr {($core_xl + $core_xh) / 2}]

proc on_grid {value} { expr {round($value * 100) / 100.0} }

# The history sits against the east edge in the lower third of the channel,
# beside the tracker and the host pads.
set history [dict get $role history]
lassign [macro_size $history] history_width history_height
set history_x [expr {$core_xh - $history_width}]
set history_y [on_grid [expr {$channel_yl + $channel_height / 3 - $history_height / 2}]]
place_free $history $history_x $history_y R0 $halo

# Correlation and template memories share the upper third, at the start of
# the east half, so that vertical wiring finds a way past both rows.
set corr [dict get $role corr]
lassign [macro_size $corr] corr_width corr_height
set corr_x [on_grid [expr {$east_half + $halo}]]
set corr_y [on_grid [expr {$channel_yl + 2 * $channel_height / 3 - $corr_height / 2}]]
place_free $corr $corr_x $corr_y R0 $halo

# The template memory sits east of it, flipped so that its pins face north.
set template [dict get $role template]
lassign [macro_size $template] template_width template_height
set template_x [on_grid [expr {$corr_x + $corr_width + 2 * $halo}]]
set template_y [on_grid [expr {$corr_y + ($corr_height - $template_height) / 2}]]
place_free $template $template_x $template_y MX $halo

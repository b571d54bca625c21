# Top outline from the engine's size

# Sizes in um. The die is an L: a west arm holds engines 0 and 1, a south arm engines 2 and 3, and the top's
# logic fills the elbow at the southwest corner. The channelizer takes the northeast notch.
# The die is drawn as the L itself, a polygon, rather than as a rectangle with a blockage over the notch. Rows,
# straps and routing then stop at the notch by themselves, and the notch's outer edges cannot take a pin.
set margin_x 7.68
set margin_y 7.56
set strip_width 40.0
set channel_width 40.0
# Supply bands inside the core, without rows, along the whole south edge (21 rows) and the north edge of the west
# arm (20 rows). Each holds the two TopMetal2 landing straps of its edge's taps, which the TopMetal1 ends of the
# engines' straps and the elbow's straps reach by stubs (pdn.tcl). They are margins, not channels between
# partitions. The south band keeps its inner strap 6 um from the engines, since the grid builder makes no via
# within 4 um of an engine's TopMetal2 obstruction.
set band_south 79.38
set band_north 75.6
set row_height 3.78
set site_width 0.48

# read the engine's size from its LEF when run on its own, else from the loaded design
set standalone [expr {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"}]
if {$standalone} {
  lassign $::argv lef_file what
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  if {![regexp {MACRO\s+ctr_engine\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> engine_width engine_height]} {
    error "outline.tcl: no size of ctr_engine in $lef_file"
  }
} else {
  set engine_master [[ord::get_db] findMaster ctr_engine]
  set engine_width [format %.3f [expr {[$engine_master getWidth] / 1000.0}]]
  set engine_height [format %.3f [expr {[$engine_master getHeight] / 1000.0}]]
}

# Margins are rounded up to sites and rows, channels down, so that no channel or strip grows past its width.
proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-9) * $step}]]
}

proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-9) * $step}]]
}

# west arm: engines against the west edge, strip on the notch side
set notch_x [format %.3f [expr {$margin_x + $engine_width + $strip_width}]]

# south arm: engines above the south supply band, strip on the notch side
set elbow_bottom [format %.3f [expr {$margin_y + $band_south}]]
set notch_y [format %.3f [expr {$elbow_bottom + $engine_height + $strip_width}]]

# engine corners: 0 and 1 up the west arm, 2 and 3 along the south arm
set engine_x(0) $margin_x
set engine_y(0) [snap_down [expr {$notch_y + $channel_width}] $row_height]
set engine_x(1) $margin_x
set engine_y(1) [snap_down [expr {$engine_y(0) + $engine_height + $channel_width}] $row_height]
set engine_x(2) [snap_down [expr {$notch_x + $channel_width}] $site_width]
set engine_y(2) $elbow_bottom
set engine_x(3) [snap_down [expr {$engine_x(2) + $engine_width + $channel_width}] $site_width]
set engine_y(3) $elbow_bottom

# die and core, counterclockwise from the origin
# The core's far edges are rounded up to whole sites and rows, so that the far engines lie inside it.
set die_width [format %.3f [expr {[snap_up [expr {$engine_x(3) + $engine_width}] $site_width] + $margin_x}]]
set arm_top [snap_up [expr {$engine_y(1) + $engine_height}] $row_height]
set die_height [format %.3f [expr {$arm_top + $band_north + $margin_y}]]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon {}
foreach {x y} $die_polygon {
  lappend core_polygon [format %.3f [expr {$x == 0 ? $margin_x : $x - $margin_x}]]
  lappend core_polygon [format %.3f [expr {$y == 0 ? $margin_y : $y - $margin_y}]]
}

# Read the partition's own settings for its TopMetal1 corridor and TopMetal2 strap channels, so that both levels
# share one definition.
set ::engine_config [file join [file dirname [file normalize [info script]]] .. ctr_engine config.mk]
proc engine_setting {name} {
  set config $::engine_config
  set in [open $config]
  set text [read $in]
  close $in
  if {![regexp -line "^export $name \\??= *(.*)$" $text -> value]} {
    error "outline.tcl: no $name in $config"
  }
  return [string trim $value]
}
set engine_margin_x [snap_up [engine_setting ENGINE_CORE_MARGIN] $site_width]
lassign [engine_setting ENGINE_TM1_CORRIDOR] corridor_west corridor_east
set tm2_strap_width [engine_setting ENGINE_TM2_STRAP_WIDTH]
set tm2_strap_spacing [engine_setting ENGINE_TM2_STRAP_SPACING]
set tm2_strap_pitch [engine_setting ENGINE_TM2_STRAP_PITCH]
set tm2_strap_offset [engine_setting ENGINE_TM2_STRAP_OFFSET]
set tm2_pair_height [expr {2 * $tm2_strap_width + $tm2_strap_spacing}]

# corridor and strap channels of each engine in die coordinates; engines 0 and 1 are mirrored
foreach index {0 1 2 3} {
  set near [expr {$engine_margin_x + $corridor_west}]
  set far [expr {$engine_margin_x + $corridor_east}]
  if {$index < 2} {
    set corridor($index) [list [expr {$engine_x($index) + $engine_width - $far}] [expr {$engine_x($index) + $engine_width - $near}]]
  } else {
    set corridor($index) [list [expr {$engine_x($index) + $near}] [expr {$engine_x($index) + $far}]]
  }
  set channels($index) {}
  for {set low $tm2_strap_offset} {$low + $tm2_pair_height <= $engine_height} {set low [expr {$low + $tm2_strap_pitch}]} {
    lappend channels($index) [format %.3f [expr {$engine_y($index) + $low}]]
  }
}

# print for make
if {$standalone} {
  switch $what {
    die { puts [join $die_polygon] }
    core { puts [join $core_polygon] }
    default { error "outline.tcl: ask for die or core" }
  }
}

# Top power grid

set block [ord::get_db_block]
source [file join [file dirname [info script]] outline.tcl]

# Sizes in um. TopMetal1 runs north-south and TopMetal2 east-west. Strap offsets give the centre line.
set strap_width 10.0
set strap_pitch 100.0
set channel_strap_width 4.0
set channel_strap_spacing 4.0

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the top's TopMetal1 off every engine column, for two reasons: each engine's own TopMetal1 straps are its
# supply pins, and the nets of engine 1 run north over engine 0 on TopMetal1.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set dbu [[ord::get_db] getDbuPerMicron]
set columns [list \
  [list 0 $notch_y [expr {$engine_x(0) + $engine_width}] $die_height] \
  [list $engine_x(2) 0 [expr {$engine_x(2) + $engine_width}] $notch_y] \
  [list $engine_x(3) 0 [expr {$engine_x(3) + $engine_width}] $notch_y]]

# The flow builds the grid after this file, and post_pdn.tcl removes the blockages, so they are kept as a global.
set ::top_metal1_blockages {}
foreach column $columns {
  lassign [lmap value $column {expr {round($value * $dbu)}}] left bottom right top
  lappend ::top_metal1_blockages [odb::dbObstruction_create $block $top_metal1 $left $bottom $right $top]
}

# standard-cell grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs across the elbow, up to the west engines' edge
set elbow_right [expr {$engine_x(0) + $engine_width - 4.0}]
set pair_count [expr {int(($elbow_right - $strap_width / 2 - $margin_x - 20.0 - $strap_pitch / 2) / $strap_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0 \
  -number_of_straps $pair_count -extend_to_boundary

# TopMetal2 pairs only in the engines' strap channels, VDD lowest, since the engines fill the rest of the layer.
# Those of engines 2 and 3 run across the elbow and the south arm, those of engines 0 and 1 across the west arm.
# Each strap is inset 2 um from its channel's edges. The grid builder makes no via into an engine where the
# engine's TopMetal2 fill obstruction lies within 4 um of the strap, and the channels leave only 2.5 um.
set inset $::env(TOP_TM2_STRAP_INSET)
set width [expr {$tm2_strap_width - 2 * $inset}]
foreach pair [concat $channels(2) $channels(0) $channels(1)] {
  add_pdn_stripe -grid top -layer TopMetal2 -width $width -spacing [expr {$tm2_strap_spacing + 2 * $inset}] -pitch 1000.0 \
    -offset [expr {$pair + $tm2_strap_width / 2 - $margin_y}] -number_of_straps 1 -nets {VDD VSS} -extend_to_boundary
}

# one TopMetal1 pair in the west strip and in each channel of the south arm, where the rows there find it
foreach channel_left [list [expr {$engine_x(0) + $engine_width}] $notch_x [expr {$engine_x(2) + $engine_width}]] {
  set offset [expr {$channel_left + 8.0 + $channel_strap_width / 2 - $margin_x}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch 1000.0 -offset $offset -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# engines: TopMetal2 straps drop onto each engine's TopMetal1 straps
define_pdn_grid -macro -cells ctr_engine -name engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

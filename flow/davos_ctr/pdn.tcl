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
# supply pins, and the nets of engine 1 run north over engine 0 on TopMetal1. The columns end at the supply bands,
# so that the straps in line with the engines' pins go on into the bands as stubs.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set dbu [[ord::get_db] getDbuPerMicron]
set columns [list \
  [list 0 $notch_y [expr {$engine_x(0) + $engine_width}] $arm_top] \
  [list $engine_x(2) $elbow_bottom [expr {$engine_x(2) + $engine_width}] $notch_y] \
  [list $engine_x(3) $elbow_bottom [expr {$engine_x(3) + $engine_width}] $notch_y]]

# The flow builds the grid after this file, and post_pdn.tcl removes the blockages, so they are kept as a global.
set ::top_metal1_blockages {}
foreach column $columns {
  lassign [lmap value $column {expr {round($value * $dbu)}}] left bottom right top
  lappend ::top_metal1_blockages [odb::dbObstruction_create $block $top_metal1 $left $bottom $right $top]
}

# standard-cell grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs across the elbow, in line with engine 0's supply pins, so that bridges across the channel above
# the elbow join them to the engine (post_pdn.tcl). Each strap keeps its pin's inner edge, 4 um from the other
# rail's, and grows 12 um outward. Under the corridor, where the engine has no pins, the pairs go on at the pins'
# pitch.
set engine_pitch 100.8
set elbow_growth 6.0
set ::engine_supply_pins [dict create]
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  set inst [$block findInst $engine]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach net_name {VDD VSS} {
    set shapes {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box dy] < 500 * $dbu} continue
        if {$mirrored} {
          set left [expr {$origin_x + [$master getWidth] - [$box xMax]}]
          set right [expr {$origin_x + [$master getWidth] - [$box xMin]}]
        } else {
          set left [expr {$origin_x + [$box xMin]}]
          set right [expr {$origin_x + [$box xMax]}]
        }
        lappend shapes [list $left [expr {$origin_y + [$box yMin]}] $right [expr {$origin_y + [$box yMax]}]]
      }
    }
    dict set ::engine_supply_pins $engine $net_name [lsort -integer -index 0 $shapes]
  }
}

proc elbow_strap {net_name left right base} {
  set width [expr {($right - $left) / double([[ord::get_db] getDbuPerMicron])}]
  set center [expr {($left + $right) / 2.0 / [[ord::get_db] getDbuPerMicron]}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $width -pitch 4000.0 -offset [expr {$center - $base}] \
    -number_of_straps 1 -nets $net_name -extend_to_boundary
}

set growth [expr {round($elbow_growth * $dbu)}]
set pins_vdd [dict get $::engine_supply_pins u_engine0 VDD]
set pins_vss [dict get $::engine_supply_pins u_engine0 VSS]
set pairs {}
foreach vdd $pins_vdd vss $pins_vss {
  lappend pairs [list [lindex $vdd 0] [lindex $vdd 2] [lindex $vss 0] [lindex $vss 2]]
}

# fill the corridor's width at the pins' pitch, west of the first pin pair beside it
set corridor_pairs {}
set step [expr {round($engine_pitch * $dbu)}]
foreach pair $pairs next [lrange $pairs 1 end] {
  if {$next eq ""} break
  set gap [expr {[lindex $next 0] - [lindex $pair 0]}]
  for {set shift $step} {$shift + $step / 2 < $gap} {incr shift $step} {
    lappend corridor_pairs [lmap value $pair {expr {$value + $shift}}]
  }
}
foreach pair [concat $pairs $corridor_pairs] {
  lassign $pair vdd_left vdd_right vss_left vss_right
  if {$vdd_left < $vss_left} {
    elbow_strap VDD [expr {$vdd_left - $growth}] $vdd_right $margin_x
    elbow_strap VSS $vss_left [expr {$vss_right + $growth}] $margin_x
  } else {
    elbow_strap VSS [expr {$vss_left - $growth}] $vss_right $margin_x
    elbow_strap VDD $vdd_left [expr {$vdd_right + $growth}] $margin_x
  }
}
puts "pdn.tcl: [llength $pairs] elbow pairs in line with engine 0's pins, [llength $corridor_pairs] under the corridor"

# Stubs in the south band in line with the pins of engines 2 and 3, as wide as the pins, which the columns above cut
# at each engine's south edge.
set stubs 0
foreach engine {u_engine2 u_engine3} {
  foreach net_name {VDD VSS} {
    foreach pin [dict get $::engine_supply_pins $engine $net_name] {
      elbow_strap $net_name [lindex $pin 0] [lindex $pin 2] $margin_x
      incr stubs
    }
  }
}
puts "pdn.tcl: $stubs stubs under engines 2 and 3"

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

# Landing straps: two TopMetal2 straps in each supply band, 6 um apart, VDD outer in the south band and VSS in the
# north band, so that each rail has half its taps on its outer strap. The south straps are 29 um wide, 1 um inside
# the core's edge, under the 30 um above which the kit's rule Slt.c.TM2 asks for slits, and the north ones 20 um,
# since each north tap spreads half the current over half the length
# (specification, Power grid); the grid builder places a strap only where its offset plus its width fits in the core,
# which puts the north outer strap 10 um inside the core's edge. Every TopMetal1 strap or stub that crosses them
# is joined to its own rail.
set south_width $::env(TOP_LANDING_WIDTH)
set north_width $::env(TOP_LANDING_WIDTH_NORTH)
set landing_gap 6.0
set core_top [expr {$die_height - 2 * $margin_y}]
set south_outer [expr {1.0 + $south_width / 2}]
set south_inner [expr {$south_outer + $south_width + $landing_gap}]
set north_outer [expr {$core_top - $north_width}]
set north_inner [expr {$north_outer - $north_width - $landing_gap}]
foreach {net_name offset width} [list VDD $south_outer $south_width VSS $south_inner $south_width \
    VSS $north_outer $north_width VDD $north_inner $north_width] {
  add_pdn_stripe -grid top -layer TopMetal2 -width $width -pitch 10000.0 -offset $offset \
    -number_of_straps 1 -nets $net_name -extend_to_boundary
}

# one TopMetal1 pair in the west strip and in each channel of the south arm, where the rows there find it
foreach channel_left [list [expr {$engine_x(0) + $engine_width}] $notch_x [expr {$engine_x(2) + $engine_width}]] {
  set offset [expr {$channel_left + 8.0 + $channel_strap_width / 2 - $margin_x}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch 1000.0 -offset $offset -number_of_straps 1 -extend_to_boundary
}
# Keep the via stacks from the rails to TopMetal1 one cut wide. Stacks as wide as the straps took every Metal2 and
# Metal4 track under them at each row, which left the elbow's columns under the straps and the west strip short of
# vertical tracks in global routing (run record T6).
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# engines: TopMetal2 straps drop onto each engine's TopMetal1 straps
define_pdn_grid -macro -cells ctr_engine -name engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# The grid builder trims each strap back to its last via, which would take the stubs under the engines back to
# the landing straps and drop those of the inner rail whole, since their far ends meet only the engines' pins,
# which post_pdn.tcl bridges to. The flow calls pdngen after this file, so it is called here without trimming.
if {[info commands ::pdngen_with_trim] eq ""} {
  rename ::pdngen ::pdngen_with_trim
  proc ::pdngen {args} {
    ::pdngen_with_trim -skip_trim {*}$args
  }
}

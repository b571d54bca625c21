# Top supply taps

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# drop the blockages that kept TopMetal1 off the engines
foreach blockage $::top_metal1_blockages {
  odb::dbObstruction_destroy $blockage
}

# Bridges on TopMetal1 join the ends of the engines' supply pins to the top's straps: engine 0 to the elbow's
# straps below it and to engine 1's pins above it, engine 1 to the stubs in the north band, and engines 2 and 3 to
# the stubs in the south band. Every pin end that faces a strap or stub of its rail gets one, and a pin end that
# should have one and finds none stops the flow. Each bridge has its pin's width, overlaps the pin by 5 um and
# the top's strap by 2 um.
source $::env(TOP_FLOW_DIR)/outline.tcl
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set overlap [expr {round(5.0 * $dbu)}]
set grip [expr {round(2.0 * $dbu)}]
set reach [expr {round(60.0 * $dbu)}]

# the end of the top's TopMetal1 shape of a net that spans left to right and ends within reach below or above y
proc strap_end {net left right y side reach} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box xMin] > $left || [$box xMax] < $right} continue
      if {$side eq "below" && [$box yMax] <= $y && [$box yMax] >= $y - $reach} {
        return [$box yMax]
      }
      if {$side eq "above" && [$box yMin] >= $y && [$box yMin] <= $y + $reach} {
        return [$box yMin]
      }
    }
  }
  return ""
}

set bridges 0
set unjoined {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ends {}
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} side {below above below below} {
    if {$side eq ""} continue
    foreach pin [dict get $::engine_supply_pins $engine $net_name] {
      lassign $pin left bottom right top
      set y [expr {$side eq "below" ? $bottom : $top}]
      lappend ends [list $engine $side $left $right $y [strap_end $net $left $right $y $side $reach]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach end $ends {
    lassign $end engine side left right y strap
    if {$strap eq ""} {
      lappend unjoined "$net_name $engine $side [expr {$left / double($dbu)}]"
      continue
    }
    if {$side eq "below"} {
      odb::dbSBox_create $swire $top_metal1 $left [expr {$strap - $grip}] $right [expr {$y + $overlap}] STRIPE
    } else {
      odb::dbSBox_create $swire $top_metal1 $left [expr {$y - $overlap}] $right [expr {$strap + $grip}] STRIPE
    }
    incr bridges
  }
  # engine 0's pins to engine 1's, across the channel between them
  foreach lower [dict get $::engine_supply_pins u_engine0 $net_name] {
    foreach upper [dict get $::engine_supply_pins u_engine1 $net_name] {
      if {[lindex $upper 0] == [lindex $lower 0] && [lindex $upper 2] == [lindex $lower 2]} {
        odb::dbSBox_create $swire $top_metal1 [lindex $lower 0] [expr {[lindex $lower 3] - $overlap}] \
          [lindex $lower 2] [expr {[lindex $upper 1] + $overlap}] STRIPE
        incr bridges
      }
    }
  }
}
puts "post_pdn.tcl: $bridges bridges to the engines' supply pins"
if {[llength $unjoined] > 0} {
  error "post_pdn.tcl: [llength $unjoined] engine pin ends have no strap of their rail to bridge to: [join $unjoined {; }]"
}

# drop the pins that the grid made where straps meet the boundary
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
}

# Taps. The chip's core ring feeds each rail at six taps on TopMetal2, on the die's edge at the supply bands: two
# on the north edge of the west arm and four on the south edge (TOP_TAPS_NORTH and TOP_TAPS_SOUTH, each an engine
# and a share of its width). At each tap site the inner strap's rail reaches the edge by a finger 28 um wide
# through a 40 um gap in the outer strap, and the outer strap's rail has a pin 28 um wide on either side of the
# gap, so the ring joins both of its pieces. A site moves to the middle of the nearest span of the band that no
# TopMetal1 strap or stub crosses, so that the gap cuts no stub's vias.
set finger_half [expr {round(14.0 * $dbu)}]
set gap_half [expr {round(20.0 * $dbu)}]
set tap_width [expr {round(28.0 * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]

# the landing strap of a net in a band: the TopMetal2 box within the band's y range that spans x, or failing that
# the widest one
proc landing_strap {net low high x} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMin] < $low || [$box yMax] > $high} continue
      if {[$box getDX] < 1000 * [[ord::get_db] getDbuPerMicron]} continue
      if {[$box xMin] <= $x && [$box xMax] >= $x} {
        return $box
      }
      if {$best eq "" || [$box getDX] > [$best getDX]} {
        set best $box
      }
    }
  }
  if {$best eq ""} {
    error "post_pdn.tcl: no landing strap of [$net getName] between [expr {$low / 1000.0}] and [expr {$high / 1000.0}] um"
  }
  return $best
}

# spans in x that no TopMetal1 shape crosses between low and high
proc free_spans {low high x0 x1} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set taken {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] <= $low || [$box yMin] >= $high} continue
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans {}
  set start $x0
  foreach range [lsort -integer -index 0 $taken] {
    lassign $range left right
    if {$left > $start} {
      lappend spans [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  return $spans
}

set band_low_south 0
set band_high_south [expr {round($elbow_bottom * $dbu)}]
set band_low_north [expr {round($arm_top * $dbu)}]
set band_high_north $die_top
array unset ::tap_boxes
set taps [open $::env(REPORTS_DIR)/supply_taps.txt w]
puts $taps [format "%-4s %-8s %-10s %-9s %s" net tap layer x_um y_um]
set spare [expr {2 * $gap_half + 2 * $tap_width + round(4.0 * $dbu)}]
foreach edge {south north} outer_name {VDD VSS} inner_name {VSS VDD} sites [list $::env(TOP_TAPS_SOUTH) $::env(TOP_TAPS_NORTH)] {
  set outer_net [$block findNet $outer_name]
  set inner_net [$block findNet $inner_name]
  set low [set band_low_$edge]
  set high [set band_high_$edge]
  set number 0
  foreach {engine share} $sites {
    incr number
    set tap "$edge$number"
    set box [[$block findInst $engine] getBBox]
    set wanted [expr {[$box xMin] + round($share * [$box getDX])}]
    set outer [landing_strap $outer_net $low $high $wanted]
    set inner [landing_strap $inner_net $low $high $wanted]
    # move the site into the nearest span free of TopMetal1 that holds the gap
    set site ""
    foreach span [free_spans [expr {min([$outer yMin], [$inner yMin])}] [expr {max([$outer yMax], [$inner yMax])}] \
        [$outer xMin] [$outer xMax]] {
      lassign $span left right
      if {$right - $left < 2 * $gap_half + round(2.0 * $dbu)} continue
      set middle [expr {($left + $right) / 2 / 10 * 10}]
      if {$site eq "" || abs($middle - $wanted) < abs($site - $wanted)} {
        set site $middle
      }
    }
    if {$site eq "" || [$outer xMin] > $site - $gap_half - $tap_width || [$outer xMax] < $site + $gap_half + $tap_width} {
      error "post_pdn.tcl: no place for tap $tap near [expr {$wanted / double($dbu)}] um"
    }
    # cut the gap out of the outer strap
    set outer_swire [$outer getSWire]
    set strap_low [$outer yMin]
    set strap_high [$outer yMax]
    set strap_west [$outer xMin]
    set strap_east [$outer xMax]
    odb::dbSBox_destroy $outer
    odb::dbSBox_create $outer_swire $top_metal2 $strap_west $strap_low [expr {$site - $gap_half}] $strap_high STRIPE
    odb::dbSBox_create $outer_swire $top_metal2 [expr {$site + $gap_half}] $strap_low $strap_east $strap_high STRIPE
    # fingers to the edge
    if {$edge eq "south"} {
      set inner_edge [$inner yMin]
      set outer_edge $strap_low
      set finger_y [list 0 [expr {$inner_edge + $grip}]]
      set outer_y [list 0 [expr {$outer_edge + $grip}]]
      set pin_y [list 0 [expr {round(4.0 * $dbu)}]]
    } else {
      set inner_edge [$inner yMax]
      set outer_edge $strap_high
      set finger_y [list [expr {$inner_edge - $grip}] $die_top]
      set outer_y [list [expr {$outer_edge - $grip}] $die_top]
      set pin_y [list [expr {$die_top - round(4.0 * $dbu)}] $die_top]
    }
    set inner_swire [odb::dbSWire_create $inner_net ROUTED]
    odb::dbSBox_create $inner_swire $top_metal2 [expr {$site - $finger_half}] [lindex $finger_y 0] \
      [expr {$site + $finger_half}] [lindex $finger_y 1] STRIPE
    set outer_fingers [list [list [expr {$site - $gap_half - $tap_width}] [expr {$site - $gap_half}]] \
      [list [expr {$site + $gap_half}] [expr {$site + $gap_half + $tap_width}]]]
    set finger_swire [odb::dbSWire_create $outer_net ROUTED]
    foreach finger $outer_fingers {
      odb::dbSBox_create $finger_swire $top_metal2 [lindex $finger 0] [lindex $outer_y 0] [lindex $finger 1] [lindex $outer_y 1] STRIPE
    }
    # pins: one for the inner rail, two for the outer rail, each 4 um deep at the edge
    lappend ::tap_boxes($inner_name) [list $tap [expr {$site - $finger_half}] [lindex $pin_y 0] [expr {$site + $finger_half}] [lindex $pin_y 1]]
    foreach finger $outer_fingers {
      lappend ::tap_boxes($outer_name) [list $tap [lindex $finger 0] [lindex $pin_y 0] [lindex $finger 1] [lindex $pin_y 1]]
    }
  }
}

# the pins and the table of taps, which scripts/power_sources.py turns into sign-off's sources
foreach net_name {VDD VSS} type {POWER GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  foreach entry $::tap_boxes($net_name) {
    lassign $entry tap x1 y1 x2 y2
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {($y1 + $y2) / 2.0 / $dbu}]
    puts $taps [format "%-4s %-8s %-10s %-9.2f %.2f" $net_name $tap TopMetal2 $x $y]
    puts "post_pdn.tcl: $net_name tap $tap at $x $y"
  }
}
close $taps

# Top supply taps

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# drop the blockages that kept TopMetal1 off the engines
foreach blockage $::top_metal1_blockages {
  odb::dbObstruction_destroy $blockage
}

# Bridge engine 0's supply pins across the channel below it to the elbow's straps, and across the channel above it
# to engine 1's pins, so that both ends of every strap of the west arm's engines are fed. Each bridge has its
# pin's width and overlaps the pin at either end by 5 um.
source $::env(TOP_FLOW_DIR)/outline.tcl
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set overlap [expr {round(5.0 * $dbu)}]
set elbow_top [expr {round($notch_y * $dbu)}]
# The grid builder ends the elbow's straps a row rail short of the notch's line, up to 5.4 um below it.
set bridge_bottom [expr {$elbow_top - round(10.0 * $dbu)}]
set bridges 0
set unjoined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set upper_pins [dict get $::engine_supply_pins u_engine1 $net_name]
  foreach pin [dict get $::engine_supply_pins u_engine0 $net_name] {
    lassign $pin left bottom right top
    set joined 0
    foreach other [$net getSWires] {
      foreach box [$other getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal1 && [$box xMin] <= $left && [$box xMax] >= $right &&
            [$box yMax] >= $bridge_bottom + round(2.0 * $dbu) && [$box yMin] < $bridge_bottom} {
          set joined 1
        }
      }
    }
    if {!$joined} {
      incr unjoined
      continue
    }
    odb::dbSBox_create $swire $top_metal1 $left $bridge_bottom $right \
      [expr {$bottom + $overlap}] STRIPE
    incr bridges
    foreach upper $upper_pins {
      if {[lindex $upper 0] == $left && [lindex $upper 2] == $right} {
        odb::dbSBox_create $swire $top_metal1 $left [expr {$top - $overlap}] $right [expr {[lindex $upper 1] + $overlap}] STRIPE
        incr bridges
      }
    }
  }
}
puts "post_pdn.tcl: $bridges bridges to engine 0's and engine 1's pins, $unjoined pins with no elbow strap below"
if {$unjoined > 0} {
  error "post_pdn.tcl: $unjoined of engine 0's supply pins have no elbow strap to bridge to"
}

# drop the pins that the grid made where straps meet the boundary
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
}

# The chip's core ring feeds each rail at six taps on TopMetal2, three on the north edge of the west arm and three on
# the south edge. Each tap is a pin on the rail's TopMetal2 strap nearest that edge.
set tap_length 30.0
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set taps [open $::env(REPORTS_DIR)/supply_taps.txt w]
puts $taps [format "%-4s %-10s %s %s" net layer x_um y_um]
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set north {}
  set south {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDX] < [$box getDY]} continue
      if {$north eq "" || [$box yMin] > [$north yMin] || ([$box yMin] == [$north yMin] && [$box getDX] > [$north getDX])} {
        set north $box
      }
      if {$south eq "" || [$box yMin] < [$south yMin] || ([$box yMin] == [$south yMin] && [$box getDX] > [$south getDX])} {
        set south $box
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  foreach strap [list $north $south] {
    foreach share {0.1667 0.5 0.8333} {
      set center [expr {round(([$strap xMin] + $share * [$strap getDX]) / $dbu) * $dbu}]
      set half [expr {round($tap_length * $dbu / 2)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 [expr {$center - $half}] [$strap yMin] [expr {$center + $half}] [$strap yMax]
      $pin setPlacementStatus FIRM
      set middle [expr {([$strap yMin] + [$strap yMax]) / 2.0 / $dbu}]
      puts $taps [format "%-4s %-10s %.2f %.2f" $net_name TopMetal2 [expr {$center / double($dbu)}] $middle]
      puts "post_pdn.tcl: $net_name tap at [expr {$center / double($dbu)}] $middle"
    }
  }
}
close $taps

# Top supply taps

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# drop the blockages that kept TopMetal1 off the engines
foreach blockage $::top_metal1_blockages {
  odb::dbObstruction_destroy $blockage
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
      if {$north eq "" || [$box yMin] > [$north yMin]} { set north $box }
      if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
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

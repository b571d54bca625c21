# Top diodes and routing layers

source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW_SCRIPTS)/diodes.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster sg13g2_antennanp]

# The engines' abstracts carry no antenna areas, so the long nets into and out of them get a diode at each end
# that sits in the top: beside every engine input pin, and beside every cell that an engine output drives.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctr_engine"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set places [list [$iterm getBBox]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst && [[$load getInst] getMaster] ne $diode} {
          lappend places [[$load getInst] getBBox]
        }
      }
    }
    foreach box $places {
      set cell [odb::dbInst_create $block $diode engine_diode_$count]
      [$cell findITerm A] connect $net
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "Diodes: $count at the engines' pins and loads"

# Long nets collect the most metal before the router can reach a diode of the gate's own, so each load of a net
# that spans more than TOP_LONG_NET um gets a diode beside it.
set long [expr {$::env(TOP_LONG_NET) * [$block getDbUnitsPerMicron]}]
set long_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $long} continue
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [$cell getMaster] eq $diode || [[$cell getMaster] isBlock]} continue
    set inst [odb::dbInst_create $block $diode long_diode_$long_count]
    [$inst findITerm A] connect $net
    $inst setLocation {*}[$cell getLocation]
    $inst setPlacementStatus PLACED
    incr long_count
  }
}
puts "Diodes: $long_count at the loads of nets over $::env(TOP_LONG_NET) um"

# Keep signal wires on TopMetal2 5 um from every supply strap wider than 5 um, as the kit's rule TM2.bR asks of
# long parallel runs beside wide metal. The router itself keeps only the 2 um of TM2.b.
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set keep [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set wide_limit [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set keep_outs 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || min([$box getDX], [$box getDY]) <= $wide_limit} continue
      if {[$box getDX] >= [$box getDY]} {
        odb::dbObstruction_create $block $top_metal2 [$box xMin] [expr {[$box yMin] - $keep}] [$box xMax] [$box yMin]
        odb::dbObstruction_create $block $top_metal2 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep}]
      } else {
        odb::dbObstruction_create $block $top_metal2 [expr {[$box xMin] - $keep}] [$box yMin] [$box xMin] [$box yMax]
        odb::dbObstruction_create $block $top_metal2 [$box xMax] [$box yMin] [expr {[$box xMax] + $keep}] [$box yMax]
      }
      incr keep_outs 2
    }
  }
}
puts "TM2.bR: $keep_outs keep-outs beside wide TopMetal2 straps"

# Keep wires on Metal1 to Metal5 out of the die margin along the notch edges, which the router otherwise takes
# for long runs. The kit's density windows across a notch edge are judged in the chip, and the part inside this
# block may be no more than that margin, so the fill must reach it (fill.py). The margin stays open for 10 um past
# the sample-lane pins next to the notch's inner corner.
source $::env(TOP_FLOW_DIR)/outline.tcl
set dbu [$block getDbUnitsPerMicron]
set west_start [expr {round(($notch_y - $margin_y) * $dbu)}]
set south_start [expr {round(($notch_x - $margin_x) * $dbu)}]
set west_band [expr {round(($notch_x - $margin_x) * $dbu)}]
set south_band [expr {round(($notch_y - $margin_y) * $dbu)}]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] >= $west_band && [$box xMax] <= round($notch_x * $dbu) && [$box yMin] >= $south_band} {
    set west_start [expr {max($west_start, [$box yMax] + round(10.0 * $dbu))}]
  }
  if {[$box yMin] >= $south_band && [$box yMax] <= round($notch_y * $dbu) && [$box xMin] >= $west_band} {
    set south_start [expr {max($south_start, [$box xMax] + round(10.0 * $dbu))}]
  }
}
set margins [list \
  [list $west_band $west_start [expr {round($notch_x * $dbu)}] [expr {round(($die_height - $margin_y) * $dbu)}]] \
  [list $south_start $south_band [expr {round(($die_width - $margin_x) * $dbu)}] [expr {round($notch_y * $dbu)}]]]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach box $margins {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
puts [format "Margins: Metal1 to Metal5 kept free along the notch edges from y = %.2f and x = %.2f um" \
  [expr {$west_start / double($dbu)}] [expr {$south_start / double($dbu)}]]

# add a diode at every input port as well
port_diodes sg13g2_antennanp A
set_dont_touch [get_cells {engine_diode_* long_diode_* port_diode_*}]
detailed_placement
global_connect

# check the spares' reach again, now that they are legalized
source $::env(TOP_FLOW_SCRIPTS)/spare_map.tcl
spare_map spare_ 100.0 100.0 $::env(REPORTS_DIR)/spare_map_placed.txt

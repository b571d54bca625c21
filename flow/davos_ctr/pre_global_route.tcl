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

# add a diode at every input port as well
port_diodes sg13g2_antennanp A
set_dont_touch [get_cells {engine_diode_* long_diode_* port_diode_*}]
detailed_placement
global_connect

# check the spares' reach again, now that they are legalized
source $::env(TOP_FLOW_SCRIPTS)/spare_map.tcl
spare_map spare_ 100.0 100.0 $::env(REPORTS_DIR)/spare_map_placed.txt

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

# add a diode at every input port as well
port_diodes sg13g2_antennanp A
set_dont_touch [get_cells {engine_diode_* long_diode_* port_diode_*}]
detailed_placement
global_connect

# check the spares' reach again, now that they are legalized
source $::env(TOP_FLOW_SCRIPTS)/spare_map.tcl
spare_map spare_ 100.0 100.0 $::env(REPORTS_DIR)/spare_map_placed.txt

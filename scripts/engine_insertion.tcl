# The engine's mean clock insertion at one corner, from its own views

# The top pads each engine's clock pin so that the engine's registers land on the top's mean register arrival,
# which needs the engine's insertion from its pin to its registers. It is read here from the engine's hand-off
# views (netlist, extracted parasitics, constraints) at one corner, in a run of its own, with the pin driven by the
# transition that the top's trunk gives it, and measured as make davos_ctr-clock measures it: the mean over the engine's register clock
# pins of the midpoint of early and late arrival.
set repo [file normalize [file join [file dirname [info script]] ..]]
source [file join $repo scripts clock_trunk.tcl]
set views $::env(ENGINE_INSERTION_VIEWS)
set corner $::env(ENGINE_INSERTION_CORNER)
set slew $::env(ENGINE_INSERTION_SLEW)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set libraries [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [glob -nocomplain $sram/*_slow_1p08V_125C.lib]]
  }
  fast {
    set libraries [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [glob -nocomplain $sram/*_fast_1p32V_m55C.lib]]
  }
  default {
    error "engine_insertion.tcl: corner $corner is neither slow nor fast"
  }
}
foreach file [concat $libraries [list $views/ctr_engine.v $views/ctr_engine_$corner.spef $views/ctr_engine.views.sdc]] {
  if {![file readable $file]} {
    error "engine_insertion.tcl: missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $views/ctr_engine.v
link_design ctr_engine
read_spef $views/ctr_engine_$corner.spef
set ::clock_tree_built 1
read_sdc $views/ctr_engine.views.sdc
set_propagated_clock [all_clocks]
set_input_transition $slew [get_ports clk]

set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
  set arrival [trunk_mid_arrival $pin]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {!$count} {
  error "engine_insertion.tcl: no register of clk with an arrival"
}
set port [trunk_mid_arrival [get_ports clk]]
if {$port eq ""} {
  set port 0.0
}
puts [format "INSERTION: ctr_engine %s mean %.4f ns over %d register clock pins, pin %.4f ns, transition %.3f ns" \
  $corner [expr {$total / $count - $port}] $count $port $slew]

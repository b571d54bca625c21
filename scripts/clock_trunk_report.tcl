# Engine clock trunks of a top layout, at one corner, by placement estimate and by extraction

# For each engine: every buffer of its trunk and padding from the clock port to its pin, with the midpoint arrival
# at the buffer's input by placement estimate and from a SPEF, the difference, and the routed wire of the net that
# the buffer drives by layer; then the pin's transition, the top's mean register arrival both ways and the engine's
# registers' offset from it with the engine's insertion given. Written for the diagnosis of the clock-pin targets
# (run record D8) and kept for later layouts.
#   TRUNK_ODB     the top's routed database (the flow's, which laypnr reads)
#   TRUNK_SPEF    the top's extracted parasitics at the corner (signoff's or the flow's)
#   TRUNK_CORNER  slow or fast
#   TRUNK_VIEWS   the engine's views, for its Liberty model and its insertion
#   TRUNK_REPORT  the report file
set repo [file normalize [file join [file dirname [info script]] ..]]
source [file join $repo scripts clock_trunk.tcl]
set corner $::env(TRUNK_CORNER)
set views $::env(TRUNK_VIEWS)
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
    error "clock_trunk_report.tcl: corner $corner is neither slow nor fast"
  }
}
lappend libraries $views/ctr_engine_$corner.lib
foreach file [concat $libraries [list $::env(TRUNK_ODB) $::env(TRUNK_SPEF)]] {
  if {![file readable $file]} {
    error "clock_trunk_report.tcl: missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TRUNK_ODB)
set ::clock_tree_built 1
set ::env(TOP_SDC_DIR) $repo/constraints/davos_ctr
read_sdc $repo/constraints/davos_ctr/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# arrivals at every chain input, each engine pin and the top's mean, by one kind of parasitics
proc measure {kind} {
  global engines
  set result [dict create top [trunk_top_mean]]
  foreach engine $engines {
    foreach link [trunk_chain $engine] {
      set inst [lindex $link 0]
      dict set result $inst [trunk_mid_arrival [get_pins $inst/A]]
    }
    dict set result $engine [trunk_mid_arrival [get_pins $engine/clk]]
    dict set result $engine,slew [get_property [get_pins $engine/clk] slew_max_rise]
  }
  return $result
}
estimate_parasitics -placement
set estimate [measure placement]
read_spef $::env(TRUNK_SPEF)
set extracted [measure extracted]
set insertion [trunk_engine_insertion $corner $views [format %.3f [dict get $extracted u_engine0,slew]]]

set report [open $::env(TRUNK_REPORT) w]
puts $report "Engine clock trunks at the $corner corner, func mode, midpoint arrivals in ns"
puts $report "layout: $::env(TRUNK_ODB)"
puts $report "parasitics: placement estimate, and $::env(TRUNK_SPEF)"
puts $report [format "engine insertion from its views at %.3f ns of transition: %.3f ns" \
  [dict get $extracted u_engine0,slew] $insertion]
puts $report [format "top mean register arrival: estimate %.3f, extracted %.3f, difference %+.3f" \
  [dict get $estimate top] [dict get $extracted top] [expr {[dict get $extracted top] - [dict get $estimate top]}]]
foreach engine $engines {
  puts $report ""
  puts $report [format "%-34s %-13s %9s %9s %8s %8s  %s" $engine master x_um y_um estimate extracted "wire of the net driven, um by layer"]
  foreach link [trunk_chain $engine] {
    lassign $link inst master x y net
    set wires [trunk_wire_layers $net]
    set text [join [lmap layer [lsort [dict keys $wires]] {format "%s %.0f" $layer [dict get $wires $layer]}] ", "]
    puts $report [format "%-34s %-13s %9.1f %9.1f %8.3f %8.3f  %s" $inst $master $x $y \
      [dict get $estimate $inst] [dict get $extracted $inst] $text]
  }
  set pin_estimate [dict get $estimate $engine]
  set pin_extracted [dict get $extracted $engine]
  puts $report [format "%-34s %-13s %9s %9s %8.3f %8.3f  transition %.3f ns extracted" $engine/clk pin - - \
    $pin_estimate $pin_extracted [dict get $extracted $engine,slew]]
  puts $report [format "  pin by extraction less estimate %+.3f ns; registers' offset from the top's mean: estimate %+.3f, extracted %+.3f ns" \
    [expr {$pin_extracted - $pin_estimate}] \
    [expr {$pin_estimate + $insertion - [dict get $estimate top]}] \
    [expr {$pin_extracted + $insertion - [dict get $extracted top]}]]
}
close $report
puts [exec cat $::env(TRUNK_REPORT)]

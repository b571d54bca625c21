# The top's clock figures at one corner, from a database and a SPEF

# Run of its own for the flow's padding and trim (trunk_measure in clock_trunk.tcl), with one corner's libraries
# loaded, so that early and late arrivals are that corner's. It prints the top's mean register arrival, the
# engine's insertion (given in TRUNK_INSERTION, or queried from the engine's views at the pins' mean transition),
# each engine's pin arrival, transition and registers' offset from the top's mean, and the pins' spread.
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
    error "clock_trunk_measure.tcl: corner $corner is neither slow nor fast"
  }
}
lappend libraries $views/ctr_engine_$corner.lib
foreach file [concat $libraries [list $::env(TRUNK_ODB) $::env(TRUNK_SPEF)]] {
  if {![file readable $file]} {
    error "clock_trunk_measure.tcl: missing $file"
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
# Sign-off times the slow corner with max RC and the fast one with min RC, which its parasitics files give as the
# capacitance unit scaled by 1.12 and 0.88. A SPEF of nominal RC is read with its unit scaled by TRUNK_CAP_SCALE.
set spef $::env(TRUNK_SPEF)
set scale [expr {[info exists ::env(TRUNK_CAP_SCALE)] && $::env(TRUNK_CAP_SCALE) ne "" ? $::env(TRUNK_CAP_SCALE) : 1.0}]
if {$scale != 1.0} {
  set in [open $spef]
  set scaled [file rootname $spef]_scaled.spef
  set out [open $scaled w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    error "clock_trunk_measure.tcl: no *C_UNIT line in $spef"
  }
  set spef $scaled
}
read_spef $spef

set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set top [trunk_top_mean]
set slews {}
foreach engine $engines {
  set pin($engine) [trunk_mid_arrival [get_pins $engine/clk]]
  if {$pin($engine) eq ""} {
    error "clock_trunk_measure.tcl: no arrival at $engine/clk"
  }
  set slew($engine) [get_property [get_pins $engine/clk] slew_max_rise]
  lappend slews $slew($engine)
}
if {[info exists ::env(TRUNK_INSERTION)] && $::env(TRUNK_INSERTION) ne ""} {
  set insertion $::env(TRUNK_INSERTION)
} else {
  set insertion [trunk_engine_insertion $corner $views [format %.3f [expr {[tcl::mathop::+ {*}$slews] / 4.0}]]]
}
puts [format "TRUNK: capacitance scale %.2f" $scale]
puts [format "TRUNK: top %.4f" $top]
puts [format "TRUNK: insertion %.4f" $insertion]
foreach engine $engines {
  puts [format "TRUNK: %s pin %.4f slew %.4f offset %+.4f" $engine $pin($engine) $slew($engine) \
    [expr {$pin($engine) + $insertion - $top}]]
}
set values [lmap engine $engines {set pin($engine)}]
puts [format "TRUNK: spread %.4f" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

# Flat design load

# Both levels' final netlists and parasitics at one corner and in one mode: the top's as its sign-off run leaves
# them, the engine's from its hand-off views. Every path can be moved by the environment.
set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_dir [setting FLAT_TOP_DIR $repo/build/signoff/davos_ctr]
set engine_dir [setting FLAT_ENGINE_DIR $repo/build/ctr_engine/views]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# corner files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set libraries [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [glob -nocomplain $sram/*_slow_1p08V_125C.lib]]
  }
  fast {
    set corner_name fast_1p32V_m40C
    set libraries [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [glob -nocomplain $sram/*_fast_1p32V_m55C.lib]]
  }
  default {
    error "flat_load.tcl: corner $corner is neither slow nor fast"
  }
}
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set engine_netlist [setting FLAT_ENGINE_NETLIST $engine_dir/ctr_engine.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$corner_name.spef]
set engine_spef [setting FLAT_ENGINE_SPEF $engine_dir/ctr_engine_$corner.spef]
set sdc [setting FLAT_SDC $repo/constraints/davos_ctr/$mode.sdc]

# stop on a missing file
foreach file [concat $libraries [list $top_netlist $engine_netlist $top_spef $engine_spef $sdc]] {
  if {![file readable $file]} {
    puts "FLAT: missing $file"
    exit 1
  }
}
puts "FLAT: mode $mode, corner $corner_name"

# libraries and netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
link_design davos_ctr
foreach engine $engines {
  if {[get_cells -quiet $engine] eq ""} {
    puts "FLAT: no instance $engine in $top_netlist"
    exit 1
  }
}

# parasitics, each engine's at its instance path
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}

# constraints of the mode, with every clock propagated
set ::clock_tree_built 1
set ::env(TOP_SDC_DIR) $repo/constraints/davos_ctr
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top holds the engines' BIST enable pins in this mode. Flat, the same case goes on the macros' own pins.
if {$mode eq "bist"} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set_case_analysis 1 [get_pins -of_objects $macros -filter "lib_pin_name =~ *BIST_EN"]
}

# SDF of the routed top at one corner

set corner $::env(RESET_SDF_CORNER)
set run_dir $::env(RESET_SDF_RUN)
set engine_dir $::env(RESET_SDF_ENGINE_VIEWS)
set sdc $::env(RESET_SDF_SDC)
set sdf $::env(RESET_SDF_FILE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}

# read libraries and netlist
puts "RESET_SDF: $corner: reading $run_dir/layout/final.v"
read_liberty $platform/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $engine_dir/ctr_engine_$corner.lib
read_verilog $run_dir/layout/final.v
link_design davos_ctr

# read parasitics
puts "RESET_SDF: $corner: reading $run_dir/parasitics/$corner_name($corner).spef"
read_spef $run_dir/parasitics/$corner_name($corner).spef

# apply functional constraints
set ::clock_tree_built 1
set ::env(TOP_SDC_DIR) [file dirname $sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC derates cell and net delays for on-chip variation. The simulation wants the corner's own delays, so the
# derates are removed before the delays are written.
unset_timing_derate

# The clear arcs of the flops are off by default, which would write zero delays from RESET_B to Q.
set sta_preset_clear_arcs_enabled 1

# report unannotated nets
report_parasitic_annotation

# Report the clock latency from the root buffer to the reference pin of the core clock ports. The root is the
# tree's first buffer on the clk port, a repair buffer (wire*) where repair put one ahead of the tree.
set root ""
foreach pattern {clkbuf* wire*} {
  foreach load [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"] {
    if {$root eq "" && [string match $pattern [get_full_name $load]]} {
      set root $load
    }
  }
}
if {$root eq ""} {
  puts "RESET_SDF: $corner: Error, no root buffer of the clock tree on the clk port"
  exit 1
}
foreach key [array names ::clock_arrival::chosen clk,*] {
  set pin $::clock_arrival::chosen($key)
  set latency [expr {[get_property $pin arrival_max_rise] - [get_property $root arrival_max_rise]}]
  puts "RESET_SDF: $corner: reference [get_full_name $pin] root [get_full_name $root] latency $latency"
}
foreach pin [get_pins -quiet u_cfg_reset_sync.q*/CLK] {
  set latency [expr {[get_property $pin arrival_max_rise] - [get_property $root arrival_max_rise]}]
  puts "RESET_SDF: $corner: probe [get_full_name $pin] root [get_full_name $root] latency $latency"
}

# write delays
write_sdf -divider / -digits 4 -include_typ -no_timestamp $sdf
puts "RESET_SDF: $corner: wrote $sdf"

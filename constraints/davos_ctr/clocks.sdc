# Davos-CTR top clocks

# The core clock's period is the speed grade's, CORE_PERIOD in ns: 7.2727 (137.5 MHz) unless it is set, 6.6667 for
# the 150 MHz grade. Sign-off's configuration of each grade and the flow set it. Scan shift keeps its own period.
set core_period 7.2727
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}
if {$clk_period eq "grade"} {
  set clk_period $core_period
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock-path transition, as in the engine
set_max_transition 0.4 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

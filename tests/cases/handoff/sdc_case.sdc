# SDC read-back case

create_clock -name clk -period 5.0 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ports against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.0 [get_ports in_a]
set_input_delay {*}$outside -min 0.0 [get_ports in_a]
set_output_delay {*}$outside -max 2.0 [get_ports out_y]
set_output_delay {*}$outside -min 0.0 [get_ports out_y]

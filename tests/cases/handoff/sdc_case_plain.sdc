# SDC read-back case, port delays without their reference pin

create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 2.0 -clock [get_clocks clk] -max [get_ports in_a]
set_input_delay 0.0 -clock [get_clocks clk] -min [get_ports in_a]
set_output_delay 2.0 -clock [get_clocks clk] -max [get_ports out_y]
set_output_delay 0.0 -clock [get_clocks clk] -min [get_ports out_y]

# Clock-tree slew case

create_clock -name clk -period 7.2727 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_case_analysis 0 [get_ports test_mode]
set_max_transition 0.4 -clock_path [get_clocks clk]

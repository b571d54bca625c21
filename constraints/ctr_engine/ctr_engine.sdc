# ctr_engine constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
    error "ctr_engine.sdc: unknown mode $mode"
}

# core clock
# The core clock's period is the speed grade's, CORE_PERIOD in ns: 7.2727 (137.5 MHz) unless it is set, 6.6667 for
# the 150 MHz grade. Sign-off's configuration of each grade and the flow set it. Scan shifts at 25 MHz in every grade.
set core_period 7.2727
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}
set period [dict get [list func $core_period bist $core_period shift 40.0] $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# mode settings
if {$mode eq "shift"} {
    # Hold the test controls in shift, so that only the chains are timed.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # Keep the raw reset inactive while the chains shift. The reset bypass is then constant, so no mode of the
    # engine times it; the top's make davos_ctr-reset-bypass times it through every engine, flat.
    set_case_analysis 1 [get_ports rst_n]
} else {
    # Hold test mode off in operation and memory test, so that the raw reset reaches the registers
    # only through its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "bist"} {
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    # Hold every macro's BIST enable at 1, so that the collar's ports of the macros are timed.
    # The collar drives these from a register, so the case goes on the macros' own pins.
    set_case_analysis 1 [get_pins -of_objects $macros -filter "lib_pin_name =~ *BIST_EN"]
}

# port drive and load
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition 0.4 -clock_path [get_clocks clk]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.4 * $period}]
set output_max [expr {0.4 * $period}]

proc engine_inputs {outside max names} {
    set ports [get_ports $names]
    set_input_delay {*}$outside -max $max $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc engine_outputs {outside max names} {
    set ports [get_ports $names]
    set_output_delay {*}$outside -max $max $ports
    set_output_delay {*}$outside -min 0.0 $ports
}

# sample interface
engine_inputs $outside $input_max {smp_valid smp_i[*] smp_q[*] smp_ctx[*]}
engine_outputs $outside $output_max {smp_ready[*]}

# frame-start messages
engine_inputs $outside $input_max {frm_valid frm_ctx[*] frm_modcod[*] frm_short frm_pilots frm_lock frm_tag[*]}

# symbol interface
engine_inputs $outside $input_max {sym_ready}
engine_outputs $outside $output_max {sym_valid sym_i[*] sym_q[*] sym_ctx[*] sym_sof sym_pilot}

# configuration
engine_inputs $outside $input_max {cfg_valid cfg_data[*]}
engine_outputs $outside $output_max {cfg_req cfg_ctx[*]}

# status
engine_outputs $outside $output_max {sts_valid sts_ctx[*] sts_data[*]}

# memory test
engine_inputs $outside $input_max {bist_req bist_en bist_cmd[*] bist_go}
engine_outputs $outside $output_max {bist_ready bist_busy bist_fail[*]}

# test controls and scan chains
engine_inputs $outside $input_max {test_mode scan_en scan_in[*]}
engine_outputs $outside $output_max {scan_out[*]}

# reset
engine_inputs $outside $input_max {rst_n}
# The raw reset is asynchronous to clk and reaches the reset synchronizer and, in test mode, every register.
# Bound it to one period from the pin.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# Drop its hold check, since its release is synchronized inside the engine.
set_false_path -hold -from [get_ports rst_n]

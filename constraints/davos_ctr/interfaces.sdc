# Davos-CTR top interfaces

source /opt/signoff/sdc.tcl

# core clock: sample lanes
set core_arrival [at_mean_arrival clk]
set sample_inputs [get_ports {smp*_valid smp*_i[*] smp*_q[*] smp*_ctx[*]}]
set_input_delay {*}$core_arrival -max 2.9 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs

# The channelizer reads ready with the lane's own budget.
set_output_delay {*}$core_arrival -max 2.9 [get_ports smp*_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports smp*_ready]

# core clock: frame-start message
set_input_delay {*}$core_arrival -max 3.3 [get_ports {frm_valid frm_msg[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {frm_valid frm_msg[*]}]
set_output_delay {*}$core_arrival -max 3.3 [get_ports frm_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports frm_ready]

# core clock: symbol lanes
set symbol_outputs [get_ports {sym*_valid sym*_i[*] sym*_q[*] sym*_ctx[*] sym*_sof sym*_pilot}]
set_output_delay {*}$core_arrival -max 3.6 $symbol_outputs
set_output_delay {*}$core_arrival -min 0.0 $symbol_outputs
set_input_delay {*}$core_arrival -max 3.6 [get_ports sym*_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports sym*_ready]

# core clock: scan enable and every chain but the last, which is on the register clock
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en $core_chain_inputs]]
set_input_delay {*}$core_arrival -max [expr {$test_share * $clk_period}] $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs
set_output_delay {*}$core_arrival -max [expr {$test_share * $clk_period}] [get_ports $core_chain_outputs]
set_output_delay {*}$core_arrival -min 0.0 [get_ports $core_chain_outputs]

# register clock: register port at half its period
set register_arrival [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_arrival -max [expr {0.5 * $reg_clk_period}] $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max [expr {0.5 * $reg_clk_period}] $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# register clock: the register-port chain
# Scan enable is timed from the core clock alone. Its paths into the register-port flops are crossings, bounded below.
set_input_delay {*}$register_arrival -max [expr {$test_share * $reg_clk_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$register_arrival -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_arrival -max [expr {$test_share * $reg_clk_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$register_arrival -min 0.0 [get_ports {scan_out[19]}]

# TAP clock: inputs at half the period
set tap_arrival [at_mean_arrival tck]
set_input_delay {*}$tap_arrival -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap_arrival -min 0.0 [get_ports {tms tdi}]

# IEEE 1149.1 has TDO change on the falling edge of TCK, and the board samples it on the next rising edge.
# The output delay is therefore given against the falling edge, so that half the period is left for clock to output.
set_output_delay {*}$tap_arrival -clock_fall -max [expr {0.5 * $tck_period}] [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_arrival -clock_fall -min 0.0 [get_ports {tdo tdo_en}]

# asynchronous inputs
# The raw resets reach registers directly only in test mode, through the reset bypass, where the tester moves
# them with the scan clocks stopped and pulses no clock until the bound below has passed. In functional use each reset is released through a
# synchronizer in its own domain. So each has no clock, and is bounded by the shift period. No sign-off mode
# times the bypass, since test mode is 0 in operation and the resets are 1 in shift: make davos_ctr-reset-bypass
# times it against these bounds.
set test_bound 40.0
# Core reset, into its synchronizer and the bypass.
set_max_delay -ignore_clock_latency $test_bound -from [get_ports rst_n]
# Released through a synchronizer or with the clocks stopped, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
# Register-port reset, into its synchronizer and the bypass.
set_max_delay -ignore_clock_latency $test_bound -from [get_ports reg_rst_n]
# Released through a synchronizer or with the clocks stopped, so no hold check applies.
set_false_path -hold -from [get_ports reg_rst_n]
# TAP reset, bounded by the TCK period. The host holds tms at 1 while trst_n rises.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# Release with tms at 1 leaves the TAP in Test-Logic-Reset, so no hold check applies.
set_false_path -hold -from [get_ports trst_n]

# The engines synchronize their raw reset themselves, so their reset pins are bounded like the port. Each engine
# must take the release at most two clk edges after the top's synchronizer, or the first frame-start message is
# lost: make davos_ctr-reset-skew checks that difference on the layout, flat, since these bounds do not.
set_max_delay -ignore_clock_latency $test_bound -to [get_pins u_engine*/rst_n]

# crossings
# Register requests, RUNBIST and their answers cross through two-flop synchronizers, and their data is held until
# the synchronized handshake has been seen. Each crossing is bounded by the faster clock's period, without latency.
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]
# Register request, address and write data into the core clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
# Held data and a synchronized request, so no hold check applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Register acknowledge and read data back to the register clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
# Held data and a synchronized acknowledge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

set crossing_bound [expr {min($clk_period, $tck_period)}]
# RUNBIST start into the core clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk]
# Synchronized start, so no hold check applies.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST result back to the TAP clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks tck]
# Held result and a synchronized done flag, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

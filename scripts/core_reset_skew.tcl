# Core reset skew between the top and the engines

# The top's frame dispatch opens frm_ready two clk edges after its synchronizer's first stage takes the release, and
# a message taken in the first open cycle reaches an engine's pin register two edges after that. Each engine must
# therefore take the release at most two edges after the top. With rst_n launched at a clk edge, that holds when the
# recovery slack of each engine's first stage, the removal slack of the top's first stage and one period sum to zero
# or more, at one corner.
source [file join [file dirname [info script]] flat_load.tcl]
set lead_edges [setting RESET_SKEW_LEAD_EDGES 2]
set report_file [setting RESET_SKEW_REPORT $repo/build/reset_skew/$corner.txt]
set case_file [setting RESET_SKEW_CASE ""]
file mkdir [file dirname $report_file]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
proc fail {message} {
  puts "RESET_SKEW: FAIL $message"
  exit 1
}

# first stages of the synchronizers, flops only
proc first_stage {pattern} {
  set flops {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match "sg13g2_*dfr*" [get_property $cell ref_name]]} {
      lappend flops [get_full_name $cell]
    }
  }
  return $flops
}
set top_flops [first_stage {u_core_reset_sync.meta$_DFF_*}]
if {[llength $top_flops] != 1} {
  fail "[llength $top_flops] first-stage flops of u_core_reset_sync"
}
foreach engine $engines {
  set flops [first_stage "$engine/u_reset_sync.meta\$_DFF_*"]
  if {[llength $flops] != 1} {
    fail "[llength $flops] first-stage flops of $engine/u_reset_sync"
  }
  set engine_flop($engine) [lindex $flops 0]
}

# Launch the port at a clk edge without its max-delay bounds, so that both stages are checked against the clock.
set port [get_ports rst_n]
unset_path_exceptions -setup -from $port
unset_path_exceptions -hold -from $port
catch {unset_path_exceptions -setup -to [get_pins u_engine*/rst_n]}
set_input_delay 0 -clock clk $port
set sta_recovery_removal_checks_enabled 1

# a bad tree for the check's own test
if {$case_file ne ""} {
  puts "RESET_SKEW: case $case_file"
  source $case_file
}

# removal slack of the top's first stage, the earliest that it can take the release
proc check_slack {pin delay role} {
  set ends [find_timing_paths -rise_from [get_ports rst_n] -to [get_pins $pin] -path_delay $delay]
  if {[llength $ends] != 1} {
    fail "no $delay path from rst_n to $pin"
  }
  set end [lindex $ends 0]
  if {[$end check_role] ne $role} {
    fail "the $delay path to $pin ends in a [$end check_role] check, not $role"
  }
  set slack [$end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "$pin has no usable $role slack ($slack)"
  }
  return [list $slack [$end data_arrival_time] [[$end target_clk_path] arrival]]
}
lassign [check_slack [lindex $top_flops 0]/RESET_B min removal] removal top_data top_clock
set report [open $report_file w]
puts $report [format "%-12s %-44s %10s %10s %10s" corner first_stage data_ns clock_ns slack_ns]
puts $report [format "%-12s %-44s %10s %10s %10s" $corner_name [lindex $top_flops 0] [ns $top_data] [ns $top_clock] [ns $removal]]
puts "RESET_SKEW: $corner_name, top [lindex $top_flops 0]: release at [ns $top_data] ns, clock at [ns $top_clock] ns,\
  removal slack [ns $removal] ns"

# recovery slack of each engine's first stage against the next edge, and the margin over the lead
set worst 1.0
foreach engine $engines {
  lassign [check_slack $engine_flop($engine)/RESET_B max recovery] recovery data clock
  set margin [expr {$recovery + $removal + ($lead_edges - 1) * $period}]
  set worst [expr {min($worst, $margin)}]
  puts $report [format "%-12s %-44s %10s %10s %10s" $corner_name $engine_flop($engine) [ns $data] [ns $clock] [ns $recovery]]
  puts "RESET_SKEW: $corner_name, $engine: release at [ns $data] ns, clock at [ns $clock] ns, recovery slack\
    [ns $recovery] ns, margin [ns $margin] ns"
}
puts $report "margin over a lead of $lead_edges edges at a [ns $period] ns period: [ns $worst] ns"
close $report
if {$worst < 0} {
  fail "$corner_name: an engine can take the release more than $lead_edges edges after the top (margin [ns $worst] ns)"
}
puts "RESET_SKEW: $corner_name: every engine takes the release within $lead_edges edges of the top, margin [ns $worst] ns"

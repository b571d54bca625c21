# Test-mode reset bypass timing

# Shift holds the resets inactive, so no sign-off mode times the bypass. Here the shift mode's clocks and bounds
# stay, test mode stays at 1, scan enable goes to 0 and the three reset ports are freed, as in a tester's reset in
# capture. Every asynchronous clear or set pin that is not tied off must then be reached from a reset port within
# the port's bound.
source [file join [file dirname [info script]] flat_load.tcl]
set report_file [setting RESET_BYPASS_REPORT $repo/build/reset_bypass/$corner.txt]
set bound_scale [setting RESET_BYPASS_BOUND_SCALE 1.0]
file mkdir [file dirname $report_file]
proc fail {message} {
  puts "RESET_BYPASS: FAIL $message"
  exit 1
}
if {$mode ne "shift"} {
  fail "mode $mode, not shift"
}

# free the resets and hold scan enable off
set ports {rst_n reg_rst_n trst_n}
unset_case_analysis [get_ports [concat $ports scan_en]]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Scale the bounds only for the check's own test.
if {$bound_scale != 1.0} {
  foreach port $ports {
    set bound [expr {($port eq "trst_n" ? 50.0 : 40.0) * $bound_scale}]
    set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
    puts "RESET_BYPASS: $port bound to $bound ns"
  }
}

# every clear or set pin of a register, and the tied ones
set clear_pins {}
set tied 0
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {$name ni {RESET_B SET_B}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_property [get_cells -of_objects $other] ref_name]
      }
    }
  }
  if {[string match "sg13g2_tie*" $driver]} {
    incr tied
    continue
  }
  lappend clear_pins [get_full_name $pin]
}
puts "RESET_BYPASS: [llength $clear_pins] clear and set pins, $tied tied off"

# worst path from each port to each endpoint
set reached [dict create]
set worst 1.0
set report [open $report_file w]
puts $report [format "%-10s %10s %12s %12s %s" port endpoints clear_pins worst_ns worst_endpoint]
foreach port $ports {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set port_worst 1.0
  set port_pin ""
  set port_clears 0
  foreach end $ends {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      fail "[get_full_name [$end pin]] has no usable slack from $port ($slack)"
    }
    set name [get_full_name [$end pin]]
    if {[get_property [$end pin] lib_pin_name] in {RESET_B SET_B}} {
      dict set reached $name $port
      incr port_clears
    }
    if {$slack < $port_worst} {
      set port_worst $slack
      set port_pin $name
    }
  }
  set worst [expr {min($worst, $port_worst)}]
  puts $report [format "%-10s %10d %12d %12.3f %s" $port [llength $ends] $port_clears [expr {$port_worst * 1e9}] $port_pin]
  puts "RESET_BYPASS: $corner_name, $port: [llength $ends] endpoints, $port_clears clear or set pins,\
    worst slack [format %.3f [expr {$port_worst * 1e9}]] ns at $port_pin"
}

# every clear pin must be reached
set missed {}
foreach pin $clear_pins {
  if {![dict exists $reached $pin]} {
    lappend missed $pin
  }
}
puts $report "clear and set pins not reached: [llength $missed]"
foreach pin [lrange $missed 0 49] {
  puts $report "  $pin"
}
close $report
if {[llength $missed] > 0} {
  fail "$corner_name: [llength $missed] clear or set pins are not reached from a reset port, first [lindex $missed 0]"
}
if {$worst < 0} {
  fail "$corner_name: worst slack [format %.3f [expr {$worst * 1e9}]] ns"
}
puts "RESET_BYPASS: $corner_name: all [dict size $reached] clear and set pins timed through the bypass,\
  worst slack [format %.3f [expr {$worst * 1e9}]] ns"

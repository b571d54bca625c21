# Reach of the configuration reset

set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "CFG_RESET: FAIL $message"
  exit 1
}
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set top_dir [setting CFG_RESET_TOP_DIR $repo/build/signoff/davos_ctr]
set engine_dir [setting CFG_RESET_ENGINE_DIR $repo/build/ctr_engine/views]
set top_netlist $top_dir/layout/final.v
set spef_dir $top_dir/parasitics
set sdc [setting CFG_RESET_SDC $repo/constraints/davos_ctr/func.sdc]
set report_dir [setting CFG_RESET_DIR $repo/build/davos_ctr/cfg_reset_reach]
set port_name reg_rst_n
set corners {slow fast}

# corner files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $engine_dir/ctr_engine_slow.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $engine_dir/ctr_engine_fast.lib]
foreach corner $corners {
  set spef($corner) $spef_dir/$corner_name($corner).spef
  foreach file [concat $libraries($corner) [list $spef($corner)]] {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
}
foreach file [list $top_netlist $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "CFG_RESET: netlist $top_netlist"

# libraries, netlist and parasitics, the engines as their Liberty cells
define_corners {*}$corners
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $top_netlist
link_design davos_ctr
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}

# constraints of the functional mode, with sign-off's 5% on-chip variation
set ::clock_tree_built 1
set ::env(TOP_SDC_DIR) [file dirname $sdc]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
puts "CFG_RESET: clk period [ns $period] ns"

# Both stages must have their reset pins on a tie cell, and the first stage its D on the reset port.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [get_property [get_cells -of_objects $other] ref_name]
    }
  }
  return port
}
set stages {}
foreach stage {meta q} {
  set flop [get_cells -quiet "u_cfg_reset_sync.${stage}\$_DFF_*"]
  set flop [lsearch -all -inline -not -glob [lmap cell $flop {get_full_name $cell}] *__*]
  if {[llength $flop] != 1} {
    fail "[llength $flop] flops of u_cfg_reset_sync.$stage"
  }
  set reset_pin [get_pins [lindex $flop 0]/RESET_B]
  set driver [driver_of $reset_pin]
  if {$driver ne "sg13g2_tiehi"} {
    fail "[get_full_name $reset_pin] is driven by '$driver', not by a tie cell, so the configuration words clear asynchronously"
  }
  dict set stages $stage [lindex $flop 0]
}
set meta [dict get $stages meta]
set output [dict get $stages q]
puts "CFG_RESET: $meta and $output have their resets tied off"

# annotation of every driver
file mkdir $report_dir
set annotation_file $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    set unannotated($name) 1
  }
}
close $channel
proc check_annotation {corner pins what} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists ::unannotated($name)]} {
      fail "$corner: $name on $what has no parasitics"
    }
  }
}

# The SDC bounds the port with a max delay and no hold check. Both go, and the port is launched at a clk edge with
# no delay, so that its fall at the first stage is timed against the capturing edge.
set port [get_ports $port_name]
unset_path_exceptions -setup -from $port
unset_path_exceptions -hold -from $port
set_input_delay 0 -clock clk $port

# follow the clear through the words' reset pins
set sta_preset_clear_arcs_enabled 1

set rows {}
foreach corner $corners {
  # the fall at the first stage's D
  set data_pin [get_pins $meta/D]
  foreach delay {max min} {
    set ends [find_timing_paths -corner $corner -fall_from $port -to $data_pin -path_delay $delay]
    if {[llength $ends] != 1} {
      fail "$corner: no $delay path from $port_name to $meta/D"
    }
    set end [lindex $ends 0]
    set points [$end points]
    check_annotation $corner [lmap point $points {$point pin}] "the path to $meta/D"
    set clock_path [$end target_clk_path]
    set clock_start [$clock_path start_path]
    set arrival($delay) [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
    set clock($delay) [expr {[$clock_path arrival] - [$clock_start arrival]}]
    set margin($delay) [$end margin]
  }
  # Lead is the time from the fall at the port to the rising edge at the clk port.
  set sure_new [expr {$arrival(max) + $margin(max) - $clock(max)}]
  set sure_old [expr {$arrival(min) - $margin(min) - $clock(min)}]
  puts "CFG_RESET: $corner: port to D [ns $arrival(min)] to [ns $arrival(max)] ns, clock at the stage [ns $clock(max)] (setup)\
    and [ns $clock(min)] ns (hold), setup [ns $margin(max)] ns, hold [ns $margin(min)] ns"
  puts "CFG_RESET: $corner: the first stage takes the fall at the edge it leads by [ns $sure_new] ns or more,\
    keeps the old value for a lead of [ns $sure_old] ns or less"
  dict set window $corner [list $sure_old $sure_new]

  # The interface takes a fall at most 1.0 ns after an edge at that edge, and one over 4.6 ns after it at the next.
  if {$sure_new > -1.0e-9 || $sure_old < -4.6e-9} {
    fail "$corner: the first stage's window, [ns [expr {-$sure_new}]] to [ns [expr {-$sure_old}]] ns after an edge,\
      leaves the interface's 1.0 to 4.6 ns"
  }

  # the clear from the output stage to every flop that samples it or a word
  set reached 0
  set snapshot 0
  set worst_setup 1
  set worst_hold 1
  foreach delay {max min} {
    set ends [find_timing_paths -corner $corner -from [get_cells $output] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set name [get_full_name [$end pin]]
      set slack [$end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e-6} {
        fail "$corner: $name has no usable slack ($slack)"
      }
      if {[lsearch -exact {SCD SCE} [get_property [$end pin] lib_pin_name]] >= 0} {
        continue
      }
      set through_word 0
      foreach point [lrange [$end points] 0 end-1] {
        if {[string match "u_regfile.g_context*" [get_full_name [$point pin]]]} {
          set through_word 1
        }
      }
      check_annotation $corner [lmap point [$end points] {$point pin}] "the path to $name"
      if {$delay eq "max"} {
        incr reached
        if {$through_word && [regexp {^u_regfile\.(cfg_data|beats_left_data)} $name]} {
          incr snapshot
        }
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
      lappend rows [list $corner $delay [ns $slack] $through_word $name]
    }
  }
  if {$snapshot == 0} {
    fail "$corner: no path from $output through a configuration word reaches the snapshot, so the clear was not followed"
  }
  puts "CFG_RESET: $corner: $reached endpoints from $output, $snapshot of them snapshot flops through a word;\
    worst setup [ns $worst_setup] ns, worst hold [ns $worst_hold] ns"
  if {$worst_setup < 0 || $worst_hold < 0} {
    fail "$corner: the clear does not settle within the cycle after the output stage's edge"
  }
  dict set reach $corner [list $reached $snapshot $worst_setup $worst_hold]
}

# report file
set report $report_dir/cfg_reset_reach.rpt
set channel [open $report w]
puts $channel "Reach of the configuration reset, $port_name sampled by $meta"
puts $channel "generated by scripts/cfg_reset_reach.tcl from $top_netlist and $spef_dir, clk period [ns $period] ns"
puts $channel ""
puts $channel "Leads are from the fall at the $port_name port to the rising edge at the clk port. The first stage takes the"
puts $channel "fall at that edge for a lead of at least new and misses it for a lead of at most old. Slacks are those of every"
puts $channel "flop that the output stage's fall reaches within a cycle, through the words' reset pins, with 5% variation."
puts $channel ""
foreach corner $corners {
  lassign [dict get $window $corner] sure_old sure_new
  lassign [dict get $reach $corner] reached snapshot worst_setup worst_hold
  puts $channel [format "%-5s first stage old %s new %s; %d endpoints, %d snapshot flops, worst setup %s hold %s" \
    $corner [ns $sure_old] [ns $sure_new] $reached $snapshot [ns $worst_setup] [ns $worst_hold]]
}
puts $channel ""
puts $channel [format "%-5s %-5s %8s %5s  %s" corner check slack word pin]
foreach row [lsort -index 2 -real $rows] {
  puts $channel [format "%-5s %-5s %8s %5s  %s" {*}$row]
}
close $channel
puts "CFG_RESET: wrote $report"
puts "CFG_RESET: PASS"

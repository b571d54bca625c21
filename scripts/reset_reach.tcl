# Reach of the register-port reset into the lanes

set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "RESET_REACH: FAIL $message"
  exit 1
}
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
proc span {values} {
  return "[ns [tcl::mathfunc::min {*}$values]] to [ns [tcl::mathfunc::max {*}$values]]"
}

set top_dir [setting RESET_REACH_TOP_DIR $repo/build/signoff/davos_ctr]
set engine_dir [setting RESET_REACH_ENGINE_DIR $repo/build/ctr_engine/views]
set top_netlist [setting RESET_REACH_TOP_NETLIST $top_dir/layout/final.v]
set spef_dir [setting RESET_REACH_SPEF_DIR $top_dir/parasitics]
set sdc [setting RESET_REACH_SDC $repo/constraints/davos_ctr/func.sdc]
set report_dir [setting RESET_REACH_DIR $repo/build/reset_reach]
set port_name [setting RESET_REACH_PORT reg_rst_n]
set source_pattern [setting RESET_REACH_SOURCE {u_enable_sync.q[*]$_DFF_P_/Q}]
set queue_pattern [setting RESET_REACH_QUEUE {^u_lane_dispatch\.}]
set drop_pattern [setting RESET_REACH_DROPS {^u_regfile\.sample_drops_late}]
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
puts "RESET_REACH: netlist $top_netlist"
puts "RESET_REACH: parasitics $spef(slow), $spef(fast)"

# libraries and netlist, the engines as their Liberty cells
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

# constraints of the functional mode
set ::clock_tree_built 1
set ::env(TOP_SDC_DIR) [file dirname $sdc]
# hold scan enable off as sign-off does
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

# The SDC bounds the reset port with a max delay and no hold check. Both go, and the port is launched at a clk edge
# with no delay, so that its fall is timed as data against every capturing edge and both bounds come out.
set port [get_ports -quiet $port_name]
if {$port eq ""} {
  fail "no port $port_name"
}
unset_path_exceptions -setup -from $port
unset_path_exceptions -hold -from $port
set_input_delay 0 -clock clk $port

# follow the asynchronous clears of the synchronizers
set sta_preset_clear_arcs_enabled 1

set sources [get_pins -quiet $source_pattern]
if {[llength $sources] == 0} {
  fail "no pin matches $source_pattern"
}
foreach pin $sources {
  set is_source([get_full_name $pin]) 1
}
puts "RESET_REACH: [llength $sources] source pins match $source_pattern"

# list the unannotated drivers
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

# Every driver on a reported path, data or clock, must carry parasitics at the corner, or its delay is a guess. The
# count above covers the first corner only, so each driver's net is also asked for its wire capacitance at the corner.
proc check_annotation {corner pins what} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists ::unannotated($name)]} {
      fail "$corner: $name on $what has no parasitics"
    }
    set is_port [expr {[string first / $name] < 0}]
    if {[get_property $pin direction] ne "output" && !$is_port} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      fail "$corner: $name on $what drives no net"
    }
    set net_name [get_full_name $net]
    if {[info exists ::annotated($corner,$net_name)]} {
      continue
    }
    sta::redirect_string_begin
    report_net -corner $corner -digits 6 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: *([-0-9.eE+]+)} $text -> wire] || $wire <= 0} {
      fail "$corner: net $net_name of $name on $what has no wire capacitance at this corner"
    }
    set ::annotated($corner,$net_name) 1
  }
}

# Scan data and scan enable pins are held off the functional path by scan_en, so their checks do not count.
proc functional {pin} {
  return [expr {[lsearch -exact {SCD SCE} [get_property $pin lib_pin_name]] < 0}]
}

proc class_of {name} {
  if {[regexp $::queue_pattern $name]} {
    return queue
  }
  if {$::drop_pattern ne "none" && [regexp $::drop_pattern $name]} {
    return drops
  }
  return other
}

set rows {}
set class_range [dict create]
foreach corner $corners {
  # paths through the synchronizer outputs
  array unset source_arrival
  set reach [dict create]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -corner $corner -fall_from $port -through $sources -path_delay ${delay}_$edge \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        set points [$end points]
        set start [lindex $points 0]
        if {[get_full_name [$start pin]] ne $port_name} {
          fail "$corner: path to $name starts at [get_full_name [$start pin]]"
        }
        set start_arrival [$start arrival]
        foreach point $points {
          set point_name [get_full_name [$point pin]]
          if {[info exists is_source($point_name)]} {
            lappend source_arrival($delay,$point_name) [expr {[$point arrival] - $start_arrival}]
          }
        }
        if {![functional $pin]} {
          continue
        }
        set clock_path [$end target_clk_path]
        if {$clock_path eq "NULL" || $clock_path eq ""} {
          fail "$corner: $name has no capturing clock"
        }
        set clock_pins [$clock_path pins]
        check_annotation $corner [lmap point $points {$point pin}] "the path to $name"
        check_annotation $corner $clock_pins "the clock of $name"
        set clock_start [$clock_path start_path]
        if {[get_full_name [$clock_start pin]] ne "clk"} {
          fail "$corner: the clock of $name starts at [get_full_name [$clock_start pin]], not at the clk port"
        }
        set arrival [expr {[$end data_arrival_time] - $start_arrival}]
        set clock [expr {[$clock_path arrival] - [$clock_start arrival]}]
        set margin [$end margin]
        foreach value [list $arrival $clock $margin] {
          if {![string is double -strict $value] || abs($value) > 1e-6} {
            fail "$corner: $name has no usable figure ($value)"
          }
        }
        dict set reach $name $edge $delay [list $arrival $margin $clock]
      }
    }
  }

  # arrival at the synchronizer outputs
  foreach pin $sources {
    set name [get_full_name $pin]
    foreach delay {max min} {
      if {![info exists source_arrival($delay,$name)]} {
        fail "$corner: no $delay path from $port_name through $name"
      }
    }
  }
  set earliest_q 1
  set latest_q -1
  foreach key [array names source_arrival] {
    lassign [split $key ,] delay
    foreach value $source_arrival($key) {
      if {$delay eq "min" && $value < $earliest_q} {
        set earliest_q $value
      }
      if {$delay eq "max" && $value > $latest_q} {
        set latest_q $value
      }
    }
  }
  puts "RESET_REACH: $corner: change at $source_pattern from [ns $earliest_q] to [ns $latest_q] ns after the fall of $port_name at the port"

  # per-flop bounds
  # Lead is the time from the fall at the reset port to the rising edge at the clk port. A flop takes the cleared
  # enable for sure when the lead is at least "new", keeps the old one for sure when it is at most "old".
  set count(queue) 0
  set count(drops) 0
  set count(other) 0
  set window_old 1
  set window_new -1
  foreach side {late early} {
    set die_old($side) 1
    set die_new($side) -1
  }
  set latest_hop 0
  dict for {name edges} $reach {
    set class [class_of $name]
    incr count($class)
    set old 1
    set new -1
    set first_arrival 1
    set last_arrival -1
    set setups {}
    set holds {}
    set clocks {}
    dict for {edge delays} $edges {
      if {![dict exists $delays max] || ![dict exists $delays min]} {
        fail "$corner: $name has a $edge path at one bound only"
      }
      lassign [dict get $delays max] late_arrival setup early_clock
      lassign [dict get $delays min] early_arrival hold late_clock
      set old [expr {min($old, $early_arrival - $hold - $late_clock)}]
      set new [expr {max($new, $late_arrival + $setup - $early_clock)}]
      set die_old(late) [expr {min($die_old(late), $late_arrival - $hold - $late_clock)}]
      set die_new(late) [expr {max($die_new(late), $late_arrival + $setup - $late_clock)}]
      set die_old(early) [expr {min($die_old(early), $early_arrival - $hold - $early_clock)}]
      set die_new(early) [expr {max($die_new(early), $early_arrival + $setup - $early_clock)}]
      set first_arrival [expr {min($first_arrival, $early_arrival)}]
      set last_arrival [expr {max($last_arrival, $late_arrival)}]
      set latest_hop [expr {max($latest_hop, $late_arrival - $earliest_q)}]
      lappend setups $setup
      lappend holds $hold
      lappend clocks $early_clock $late_clock
    }
    set window_old [expr {min($window_old, $old)}]
    set window_new [expr {max($window_new, $new)}]
    lappend rows [list $corner $name $class $first_arrival $last_arrival [tcl::mathfunc::max {*}$setups] \
      [tcl::mathfunc::max {*}$holds] [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] $old $new]
    foreach figure {first_arrival last_arrival} {
      dict lappend class_range $corner,$class,$figure [set $figure]
    }
    dict lappend class_range $corner,$class,setup {*}$setups
    dict lappend class_range $corner,$class,hold {*}$holds
    dict lappend class_range $corner,$class,clock {*}$clocks
    dict lappend class_range $corner,$class,old $old
    dict lappend class_range $corner,$class,new $new
  }
  # With the pattern none, no drop-count flop may be reached, as when the source is a first synchronizer stage.
  if {$drop_pattern eq "none"} {
    if {$count(queue) == 0 || $count(other) != 0} {
      fail "$corner: $count(queue) flops of $queue_pattern and $count(other) others reached, only the first are allowed"
    }
  } elseif {$count(queue) == 0 || $count(drops) == 0} {
    fail "$corner: $count(queue) queue flops and $count(drops) drop-count flops reached, both are needed"
  }
  if {$latest_hop > $period} {
    fail "$corner: a reached flop sees the change [ns $latest_hop] ns after the synchronizer, later than a cycle"
  }

  # figures of the corner
  foreach class {queue drops other} {
    if {$count($class) == 0} {
      continue
    }
    set arrivals [concat [dict get $class_range $corner,$class,first_arrival] \
      [dict get $class_range $corner,$class,last_arrival]]
    set leads [concat [dict get $class_range $corner,$class,old] [dict get $class_range $corner,$class,new]]
    puts "RESET_REACH: $corner: $class, $count($class) pins, change [span $arrivals] ns after the fall at the port,\
      setup [span [dict get $class_range $corner,$class,setup]] ns, hold [span [dict get $class_range $corner,$class,hold]] ns,\
      clock at the pins [span [dict get $class_range $corner,$class,clock]] ns after the clk port"
    puts "RESET_REACH: $corner: $class, either value seen for a fall [span $leads] ns before a rising edge at the clk port"
  }
  puts "RESET_REACH: $corner: the change reaches the last flop [ns $latest_hop] ns after the earliest change at the\
    synchronizer, within the [ns $period] ns cycle"
  puts "RESET_REACH: $corner: either value seen for a fall [ns $window_old] to [ns $window_new] ns before a rising edge\
    at the clk port"

  # On one die every delay sits near the same bound, so two flops split only across the spread of their own sampling
  # times. This window is narrower than the one above, which mixes early data with late clocks.
  set disagree_old [expr {min($die_old(late), $die_old(early))}]
  set disagree_new [expr {max($die_new(late), $die_new(early))}]
  puts "RESET_REACH: $corner: flops can disagree for a fall [ns $disagree_old] to [ns $disagree_new] ns before the edge\
    (late die [ns $die_old(late)] to [ns $die_new(late)], early die [ns $die_old(early)] to [ns $die_new(early)])"
  dict set summary $corner [list $earliest_q $latest_q $window_old $window_new $disagree_old $disagree_new \
    $die_old(late) $die_new(late) $die_old(early) $die_new(early) $latest_hop]
}

# report file
set report $report_dir/reset_reach.rpt
set channel [open $report w]
puts $channel "Reach of the $port_name fall through $source_pattern"
puts $channel "generated by scripts/reset_reach.tcl from $top_netlist and $spef_dir"
puts $channel ""
puts $channel "Times in ns. Arrivals are from the fall at the $port_name port, clock arrivals from the rising edge at the"
puts $channel "clk port, leads from the fall to that edge. Clock uncertainty is left out. A flop surely takes the cleared"
puts $channel "enable for a lead of at least new, and surely keeps the old one for a lead of at most old. Disagreement"
puts $channel "takes every delay of a die at the same bound, late or early."
puts $channel ""
dict for {corner figures} $summary {
  lassign $figures earliest_q latest_q window_old window_new disagree_old disagree_new late_old late_new early_old early_new hop
  puts $channel [format "%-5s source change %s to %s, either value %s to %s, disagree %s to %s (late die %s to %s, early die %s to %s), last hop %s" \
    $corner [ns $earliest_q] [ns $latest_q] [ns $window_old] [ns $window_new] [ns $disagree_old] [ns $disagree_new] \
    [ns $late_old] [ns $late_new] [ns $early_old] [ns $early_new] [ns $hop]]
}
puts $channel ""
puts $channel [format "%-5s %-6s %8s %8s %7s %7s %7s %7s %8s %8s  %s" corner class first last setup hold clk_min clk_max old new pin]
foreach row [lsort -index 0 -decreasing [lsort -index 10 -real -decreasing $rows]] {
  lassign $row corner name class first last setup hold clock_min clock_max old new
  puts $channel [format "%-5s %-6s %8s %8s %7s %7s %7s %7s %8s %8s  %s" $corner $class [ns $first] [ns $last] [ns $setup] \
    [ns $hold] [ns $clock_min] [ns $clock_max] [ns $old] [ns $new] $name]
}
close $channel
puts "RESET_REACH: wrote $report"
puts "RESET_REACH: PASS"

# Clock-tree slew check

# One level in one mode at one corner, from the netlist and parasitics of its sign-off run. Every path can be moved
# by the environment.
set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set level [setting CLOCK_SLEW_LEVEL ctr_engine]
set mode [setting CLOCK_SLEW_MODE func]
set corner [setting CLOCK_SLEW_CORNER slow]
set run_dir [setting CLOCK_SLEW_RUN_DIR $repo/build/signoff/$level]
set report_dir [setting CLOCK_SLEW_REPORT_DIR $repo/build/clock_slew]
set name ${level}_${mode}_$corner

# corner files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set sram_name slow_1p08V_125C
  }
  typ {
    set corner_name typ_1p20V_25C
    set sram_name typ_1p20V_25C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set sram_name fast_1p32V_m55C
  }
  default {
    puts "CLOCK_SLEW: FAIL, corner $corner is none of slow, typ and fast"
    exit 1
  }
}
set libraries [list $platform/lib/sg13g2_stdcell_$corner_name.lib]
set srams [glob -nocomplain $sram/*_$sram_name.lib]
if {$srams eq ""} {
  puts "CLOCK_SLEW: FAIL, no SRAM Liberty file $sram/*_$sram_name.lib"
  exit 1
}
lappend libraries {*}$srams
set sdc $repo/constraints/$level/$level.sdc
if {$level eq "davos_ctr"} {
  lappend libraries [setting CLOCK_SLEW_ENGINE_VIEWS $repo/build/ctr_engine/views]/ctr_engine_$corner.lib
  set sdc $repo/constraints/davos_ctr/$mode.sdc
}
set sdc [setting CLOCK_SLEW_SDC $sdc]
set netlist [setting CLOCK_SLEW_NETLIST $run_dir/layout/final.v]
set spef [setting CLOCK_SLEW_SPEF $run_dir/parasitics/$corner_name.spef]

# stop on a missing file
set files [concat $libraries [list $netlist $sdc]]
if {$spef ne "none"} {
  lappend files $spef
}
foreach file $files {
  if {![file readable $file]} {
    puts "CLOCK_SLEW: FAIL, missing $file"
    exit 1
  }
}
puts "CLOCK_SLEW: $level, mode $mode, corner $corner_name"

# libraries and netlist
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {![link_design -no_black_boxes $level]} {
  puts "CLOCK_SLEW: FAIL, $netlist has cells that no Liberty file holds"
  exit 1
}

# The bad case in tests/cases/clock_slew has no layout, so SPEF none leaves its wires out. Never use it on a layout.
if {$spef eq "none"} {
  puts "CLOCK_SLEW: no parasitics, pin loads only"
} else {
  read_spef $spef
}

# constraints of the mode, with every clock propagated
set ::env(SIGNOFF_MODE) $mode
set ::env(TOP_SDC_DIR) $repo/constraints/davos_ctr
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take the clock-path limits from the constraints as the timer holds them, one line a clock and edge.
file mkdir $report_dir
write_sdc $report_dir/$name.sdc
set limits {}
set written [open $report_dir/$name.sdc]
foreach line [split [read $written] \n] {
  if {[string match "set_max_transition *-clock_path *" $line]} {
    if {![regexp {([0-9.]+) \[get_clocks \{?([^\]\}]*)\}?\]$} $line -> value clocks]} {
      puts "CLOCK_SLEW: FAIL, cannot read the limit in: $line"
      exit 1
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
close $written

# Read every pin of each clock's network as the timer traces it: from the source through buffers, inverters, clock
# gates (CLK to GCLK) and mux data inputs, to register and macro clock pins, with case analysis applied.
set report [open $report_dir/$name.rpt w]
puts $report "Clock-tree slew of $level, mode $mode, corner $corner_name, pins over 90% of the clock-path limit"
puts $report [format "%-60s %-8s %8s %8s %8s  %s" pin clock rise_ns fall_ns limit_ns state]
set rows {}
set summary {}
set failures {}
set clock_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {$sources eq ""} {
    puts "CLOCK_SLEW: $clock_name is virtual, skipped"
    continue
  }
  set nets [sta::find_clk_nets $clock]
  set pins $sources
  if {$nets ne ""} {
    set pins [concat $sources [get_pins -of_objects $nets]]
  }
  set sinks [all_registers -clock $clock_name -clock_pins]
  set limit [expr {[dict exists $limits $clock_name] ? [dict get $limits $clock_name] : ""}]
  if {$limit eq "" && $sinks ne ""} {
    lappend failures "$clock_name clocks [llength $sinks] register pins but has no clock-path limit"
  }

  # worst slew of each pin
  set read {}
  set worst 0.0
  set worst_pin -
  set over 0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      lappend failures "$pin_name of $clock_name has no slew"
      continue
    }
    dict set read $pin_name 1
    dict set clock_pins $pin_name 1
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$limit ne "" && $slew > 0.9 * $limit} {
      set state near
      if {$slew > $limit} {
        set state over
        incr over
      }
      lappend rows [list $slew [format "%-60s %-8s %8.3f %8.3f %8.3f  %s" $pin_name $clock_name $rise $fall $limit $state]]
    }
  }

  # every register clock pin must be among those read
  set missed 0
  foreach sink $sinks {
    if {![dict exists $read [get_full_name $sink]]} {
      incr missed
    }
  }
  if {$missed} {
    lappend failures "$missed register clock pins of $clock_name are outside its traced network"
  }
  set shown_limit none
  if {$limit ne ""} {
    set shown_limit [format %.3f $limit]
  }
  if {$over} {
    lappend failures "$clock_name has $over pins over the clock-path limit of $shown_limit ns"
  }
  lappend summary [format "%-8s %8d %8d %9.3f %9s  %s" $clock_name [dict size $read] [llength $sinks] $worst \
    $shown_limit $worst_pin]
  puts [format "CLOCK_SLEW: %s, %d pins read, worst %.3f ns at %s, limit %s ns" $clock_name [dict size $read] $worst \
    $worst_pin $shown_limit]
}
if {![dict size $clock_pins]} {
  lappend failures "no clock pin found"
}

# The engines are macros at the top, and their clock pins are sinks of its tree.
if {$level eq "davos_ctr"} {
  set engine_clocks [get_pins -quiet u_engine*/clk]
  if {$engine_clocks eq ""} {
    lappend failures "no engine clock pin u_engine*/clk"
  }
  foreach pin $engine_clocks {
    if {![dict exists $clock_pins [get_full_name $pin]]} {
      lappend failures "engine clock pin [get_full_name $pin] is in no clock network"
    }
  }
}

# pins near the limit, worst first, and the summary of each clock
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $report [lindex $row 1]
}
puts $report ""
puts $report [format "%-8s %8s %8s %9s %9s  %s" clock pins sinks worst_ns limit_ns worst_pin]
foreach line $summary {
  puts $report $line
}
close $report
puts "CLOCK_SLEW: wrote $report_dir/$name.rpt"

# Fail where a driver on a clock net lacks parasitics, in whole or in part.
if {$spef ne "none"} {
  set annotation $report_dir/${name}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set lines [split [read $file] \n]
  close $file
  if {[llength [lsearch -all -regexp $lines {^Found [0-9]+ }]] != 2} {
    lappend failures "cannot read $annotation"
  }
  set unannotated 0
  foreach line $lines {
    if {[string match " *" $line] && [dict exists $clock_pins [string trim $line]]} {
      puts "CLOCK_SLEW: no parasitics at clock driver [string trim $line]"
      incr unannotated
    }
  }
  if {$unannotated} {
    lappend failures "$unannotated clock drivers without full parasitics"
  }
}

# verdict
foreach failure $failures {
  puts "CLOCK_SLEW: FAIL, $failure"
}
if {$failures ne ""} {
  exit 1
}
puts "CLOCK_SLEW: PASS $level $mode $corner"

# Plain SDC views for hand-off

# One level and one mode at the slow corner per session, since several corners in one session mix the clock
# latencies that the reference pins are chosen from. SDC_VIEW_STEP=write writes the view from the project's
# constraints, and SDC_VIEW_STEP=check reads it back in a session without the sign-off helper.
set repo [file normalize [file join [file dirname [info script]] ..]]
set step $::env(SDC_VIEW_STEP)
set level $::env(SDC_VIEW_LEVEL)
set mode $::env(SDC_VIEW_MODE)
set netlist $::env(SDC_VIEW_NETLIST)
set spef $::env(SDC_VIEW_SPEF)
set view $::env(SDC_VIEW_FILE)
set record $::env(SDC_VIEW_RECORD)
set corner slow_1p08V_125C
if {$step ni {write check}} {
  puts "SDC: unknown step $step"
  exit 1
}

# corner libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_${corner}.lib]
switch $level {
  ctr_engine {
    set source constraints/ctr_engine/ctr_engine.sdc
  }
  davos_ctr {
    set source constraints/davos_ctr/$mode.sdc
    lappend libraries $::env(SDC_VIEW_ENGINE_LIB)
    set ::env(TOP_SDC_DIR) $repo/constraints/davos_ctr
  }
}

# A test case names its own constraints, and may have no parasitics.
if {[info exists ::env(SDC_VIEW_SOURCE)]} {
  set source $::env(SDC_VIEW_SOURCE)
}
if {![info exists source]} {
  puts "SDC: unknown level $level"
  exit 1
}
set inputs [concat $libraries [list $netlist]]
if {$spef ne "none"} {
  lappend inputs $spef
}
if {$step eq "write"} {
  lappend inputs $repo/$source
} else {
  lappend inputs $view $record
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "SDC: missing $file"
    exit 1
  }
}

# add the memories that the netlist uses
set in [open $netlist]
set memories [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $in]]]
close $in
foreach memory $memories {
  set library $sram/${memory}_${corner}.lib
  if {![file readable $library]} {
    puts "SDC: missing $library"
    exit 1
  }
  lappend libraries $library
}
puts "SDC: $step $level $mode at $corner"

# design at the slow corner
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
if {$spef ne "none"} {
  read_spef $spef
}

# worst slack of each path group, setup and hold
proc worst_slacks {} {
  set slacks [dict create]
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -format slack_only -digits 6}
    foreach line [split $text \n] {
      if {[regexp {^(\S.*\S)\s+(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} $line -> group slack] && $group ne "Group"} {
        dict set slacks "$side $group" $slack
      }
    }
  }
  if {![dict size $slacks]} {
    puts "SDC: report_checks gave no path group"
    exit 1
  }
  return $slacks
}

if {$step eq "write"} {
  # project constraints of the mode, with the tree built
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $repo/$source
  if {[info commands at_mean_arrival] eq ""} {
    puts "SDC: $source did not load the sign-off helper"
    exit 1
  }

  # mean arrival and reference pin of each clock
  set clocks {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set pin ""
    if {[llength $words] == 4} {
      set pin [get_full_name [lindex $words 3]]
    }
    dict set clocks $clock [list $mean $pin]
  }

  write_sdc -digits 6 $view.raw
  set in [open $view.raw]
  set body [read $in]
  close $in
  file delete $view.raw

  # Refuse a view that still calls the helper, or whose reference pins are not the chosen ones.
  if {[regexp -line {^\s*source\s} $body]} {
    puts "SDC: the written view still sources a file"
    exit 1
  }
  foreach word {at_mean_arrival mean_clock_arrival sdc.tcl} {
    if {[string first $word $body] >= 0} {
      puts "SDC: the written view still holds '$word'"
      exit 1
    }
  }
  set references [dict create]
  foreach line [split $body \n] {
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      puts "SDC: unparsed line of the written view: $line"
      exit 1
    }
    dict incr references "$clock $pin"
  }
  dict for {key count} $references {
    lassign $key clock pin
    if {![dict exists $clocks $clock] || [lindex [dict get $clocks $clock] 1] ne $pin} {
      puts "SDC: $count port delays of $clock refer to $pin, which at_mean_arrival did not choose"
      exit 1
    }
  }

  # header, then the written constraints
  set commit [expr {[info exists ::env(SDC_VIEW_COMMIT)] ? $::env(SDC_VIEW_COMMIT) : "unknown"}]
  set out [open $view w]
  puts $out "# $level constraints, $mode mode"
  puts $out "#"
  puts $out "# Written by scripts/write_sdc_views.tcl from $source with SIGNOFF_MODE=$mode at commit $commit,"
  set parasitics [expr {$spef eq "none" ? "no parasitics" : "its $corner parasitics"}]
  puts $out "# on the final netlist with $parasitics and the clock tree built. The port delays that"
  puts $out "# the constraints give against a clock's mean arrival refer to the register clock pin nearest that mean,"
  puts $out "# so they follow the clock tree at every corner."
  puts $out "#"
  puts $out [format "# %-8s %-8s %-12s %s" clock mean_ns port_delays reference_pin]
  dict for {clock values} $clocks {
    lassign $values mean pin
    set count 0
    dict for {key number} $references {
      if {[lindex $key 0] eq $clock} {
        incr count $number
      }
    }
    puts $out [format "# %-8s %-8.4f %-12d %s" $clock $mean $count [expr {$pin eq "" ? "none" : $pin}]]
    puts [format "SDC: %s mean arrival %.4f ns, %d port delays on %s" $clock $mean $count \
      [expr {$pin eq "" ? "no reference pin" : $pin}]]
  }
  puts $out "#"
  puts -nonewline $out $body
  close $out

  # slack and constraint gaps for the check
  set out [open $record w]
  dict for {key slack} [worst_slacks] {
    puts $out [list $key $slack]
  }
  close $out
  check_setup -verbose > $record.gaps
  puts "SDC: wrote $view"
} else {
  # the view alone, without the helper
  read_sdc $view
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    puts "SDC: reading $view loaded the sign-off helper"
    exit 1
  }
  set before [dict create]
  set in [open $record]
  while {[gets $in line] >= 0} {
    dict set before {*}$line
  }
  close $in
  set after [worst_slacks]

  # Compare each group's worst slack, to 1 ps.
  set failed 0
  set result [open $record.result w]
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    lassign $key side
    set group [lrange $key 1 end]
    set original none
    set readback none
    if {[dict exists $before $key]} {
      set original [dict get $before $key]
    }
    if {[dict exists $after $key]} {
      set readback [dict get $after $key]
    }
    if {"none" in [list $original $readback]} {
      set difference none
      set verdict FAIL
    } else {
      set difference [format %.6f [expr {$readback - $original}]]
      set verdict [expr {abs($difference) <= 0.001 ? "ok" : "FAIL"}]
    }
    set path [expr {$side eq "max" ? "setup" : "hold"}]
    set line [format "%-10s %-6s %-6s %-14s %12s %12s %10s %s" $level $mode $path [join $group " "] \
      $original $readback $difference $verdict]
    puts "SDC: $line"
    puts $result $line
    if {$verdict ne "ok"} {
      set failed 1
    }
  }
  close $result

  # Compare the gaps that check_setup finds.
  check_setup -verbose > $record.gaps.check
  set in [open $record.gaps]
  set gaps_before [read $in]
  close $in
  set in [open $record.gaps.check]
  set gaps_after [read $in]
  close $in
  if {$gaps_before ne $gaps_after} {
    puts "SDC: check_setup finds other gaps with $view than with $source (see $record.gaps and $record.gaps.check)"
    set failed 1
  }
  if {$failed} {
    puts "SDC: $view does not time as $source does"
    exit 1
  }
  puts "SDC: $view times as its source, every group within 1 ps"
}

# Clock skew and insertion delay, flat

source [file join [file dirname [info script]] flat_load.tcl]

# Gather each register's clock arrival at its active edge, early and late, and take the midpoint as its insertion
# delay. Skew is the spread of these midpoints, and the window adds the derates. Macros' clock pins are left out,
# and the registers inside the engines count like the top's own.
set report_dir [setting FLAT_REPORT_DIR $repo/build/flat]
file mkdir $report_dir
set report [open $report_dir/clock_$corner.rpt w]
puts $report [format "%-8s %-8s %9s %9s %9s %9s %9s %9s" clock level registers least_ns most_ns mean_ns skew_ns window_ns]
set failed 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [get_pins -of_objects [all_registers -clock $name -edge_triggered] -filter "is_register_clock == 1"]
  foreach level [concat {top engines all} $engines] {
    set mids {}
    set early {}
    set late {}
    foreach pin $pins {
      set inside [string match u_engine* [get_full_name $pin]]
      if {($level eq "top" && $inside) || ($level eq "engines" && !$inside)} continue
      if {[string match u_engine* $level] && ![string match $level/* [get_full_name $pin]]} continue
      # An inverted clock pin rises half a period late, so its latency is the edge that comes first.
      set rise [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      set fall [list [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]
      if {"" in [concat $rise $fall]} continue
      lassign [expr {[lindex $rise 1] <= [lindex $fall 1] ? $rise : $fall}] min max
      lappend mids [expr {($min + $max) / 2.0}]
      lappend early $min
      lappend late $max
    }
    set count [llength $mids]
    if {!$count} {
      if {$name eq "clk" || $level in {top all}} {
        puts "FLAT: no register of $name at level $level"
        set failed 1
      }
      continue
    }
    set least [tcl::mathfunc::min {*}$mids]
    set most [tcl::mathfunc::max {*}$mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / $count}]
    set means($name,$level) $mean
    set window [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    puts $report [format "%-8s %-8s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $level $count $least $most $mean \
      [expr {$most - $least}] $window]
  }
}

# clock pin of each engine, where the top's tree hands over
foreach engine $engines {
  set pin [get_pins $engine/clk]
  set rise [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  if {"" in $rise} {
    puts "FLAT: no clock arrival at $engine/clk"
    set failed 1
    continue
  }
  lassign $rise min max
  set pin_arrival($engine) [expr {($min + $max) / 2.0}]
  puts $report [format "%-8s %-8s %9s %9.3f %9.3f %9.3f %9s %9s" clk $engine/clk pin $min $max $pin_arrival($engine) - -]
}

# Hold the engines to their targets: their pins within 0.2 ns of each other, and each engine's mean register
# arrival within 0.25 ns of the top's, half the port skew that sign-off allows each level.
if {[array size pin_arrival] == [llength $engines]} {
  set values [lmap engine $engines {set pin_arrival($engine)}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set ok [expr {$spread <= 0.2}]
  puts $report [format "target: engine clock pins within 0.2 ns of each other: %.3f ns %s" $spread [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    set failed 1
  }
  foreach engine $engines {
    if {![info exists means(clk,$engine)] || ![info exists means(clk,top)]} {
      set failed 1
      continue
    }
    set offset [expr {$means(clk,$engine) - $means(clk,top)}]
    set ok [expr {abs($offset) <= 0.25}]
    puts $report [format "target: %s registers within 0.25 ns of the top's mean: %+.3f ns %s" $engine $offset \
      [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
      set failed 1
    }
  }
}
close $report
puts "FLAT: wrote $report_dir/clock_$corner.rpt"
puts [exec cat $report_dir/clock_$corner.rpt]
exit $failed

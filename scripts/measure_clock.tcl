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
  foreach level {top engines all} {
    set mids {}
    set early {}
    set late {}
    foreach pin $pins {
      set inside [string match u_engine* [get_full_name $pin]]
      if {($level eq "top" && $inside) || ($level eq "engines" && !$inside)} continue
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
      if {$level ne "engines" || $name eq "clk"} {
        puts "FLAT: no register of $name at level $level"
        set failed 1
      }
      continue
    }
    set least [tcl::mathfunc::min {*}$mids]
    set most [tcl::mathfunc::max {*}$mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / $count}]
    set window [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    puts $report [format "%-8s %-8s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $level $count $least $most $mean \
      [expr {$most - $least}] $window]
  }
}
close $report
puts "FLAT: wrote $report_dir/clock_$corner.rpt"
puts [exec cat $report_dir/clock_$corner.rpt]
exit $failed

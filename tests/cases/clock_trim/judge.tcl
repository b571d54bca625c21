# The clock trim's judge on figures that miss the targets and on figures that meet them

# trunk_judge (scripts/clock_trunk.tcl) stops the top's flow where the engines' clock pins miss the targets of
# make davos_ctr-clock. Its inputs here are written by hand: release 1.3's slow-corner figures, which missed both
# targets, a set 1 ps over each limit, and sets that meet them.
source [file join [file dirname [info script]] .. .. .. scripts clock_trunk.tcl]

proc case {name spread offsets expected} {
  set figures [dict create spread $spread offset $offsets]
  set misses [trunk_judge $figures slow]
  if {[llength $misses] != $expected} {
    puts "JUDGE: $name gave [llength $misses] misses, expected $expected: $misses"
    return 1
  }
  puts "JUDGE: $name: [llength $misses] misses as expected[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
  return 0
}

set failed 0
# release 1.3, slow corner: pins 0.239 ns apart, engines 0, 2 and 3 over 0.25 ns late
incr failed [case release_1_3 0.239 {u_engine0 0.349 u_engine1 0.109 u_engine2 0.308 u_engine3 0.261} 4]
incr failed [case spread_over 0.201 {u_engine0 0.0 u_engine1 0.0 u_engine2 0.0 u_engine3 0.0} 1]
incr failed [case early_over 0.0 {u_engine0 -0.251 u_engine1 0.0 u_engine2 0.0 u_engine3 0.0} 1]
incr failed [case late_over 0.0 {u_engine0 0.0 u_engine1 0.0 u_engine2 0.0 u_engine3 0.251} 1]
incr failed [case at_limits 0.2 {u_engine0 0.25 u_engine1 -0.25 u_engine2 0.0 u_engine3 0.0} 0]
incr failed [case balanced 0.108 {u_engine0 -0.034 u_engine1 0.074 u_engine2 0.013 u_engine3 0.022} 0]
if {$failed} {
  puts "JUDGE: $failed cases wrong"
  exit 1
}
puts "JUDGE: all cases as expected"

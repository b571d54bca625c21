# Late reset branch into engine 3

# Delay the wire into the first stage of engine 3's synchronizer by two periods, a tree that would lose the first
# frame-start message. The skew check must fail on it.
set load [get_pins $engine_flop(u_engine3)/RESET_B]
set driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects $load]] {
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
if {$driver eq ""} {
  fail "no driver of [get_full_name $load]"
}
set extra [expr {2.0 * [get_property [get_clocks clk] period]}]
set_assigned_delay -net -from $driver -to $load -max $extra
set_assigned_delay -net -from $driver -to $load -min $extra
puts "RESET_SKEW: [get_full_name $driver] to [get_full_name $load] delayed by [format %.3f $extra] ns"

# Top pin placement by interface

set block [ord::get_db_block]
source [file join [file dirname [info script]] outline.tcl]

# Pins sit on every fourth track: Metal3 runs east-west at 0.42 um, Metal4 north-south at 0.48 um.
# The flow sources this file inside a procedure, so the procedures below read these as globals.
set ::horizontal_step 1.68
set ::vertical_step 1.92
set ::pin_length 1.0
set ::group_gap 10.0

# ports of each interface, in bus order
proc interface_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] in {SIGNAL CLOCK}} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# place a column of pins on a vertical edge, northward from y
proc place_column {names x y {step ""} {gap ""}} {
  if {$step eq ""} { set step $::horizontal_step }
  if {$gap eq ""} { set gap $::group_gap }
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size [list $::pin_length 0.2]
    set y [expr {$y + $step}]
  }
  return [expr {$y + $gap}]
}

# place a row of pins on a horizontal edge, eastward from x
proc place_row {names x y {step ""} {gap ""}} {
  if {$step eq ""} { set step $::vertical_step }
  if {$gap eq ""} { set gap $::group_gap }
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size [list 0.2 $::pin_length]
    set x [expr {$x + $step}]
  }
  return [expr {$x + $gap}]
}

proc on_track {value pitch} {
  return [format %.3f [expr {round($value / $pitch) * $pitch}]]
}

# west edge: test, TAP, core clock and reset, register port, centred on the elbow
set test_ports [interface_ports {test_mode scan_en scan_in* scan_out*}]
set tap_ports [interface_ports {tck trst_n tms tdi tdo tdo_en}]
set core_ports [interface_ports {clk rst_n}]
set register_ports [interface_ports {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
set count [expr {[llength $test_ports] + [llength $tap_ports] + [llength $core_ports] + [llength $register_ports]}]
set west_span [expr {$count * $::horizontal_step + 3 * $::group_gap}]
set x [expr {$::pin_length / 2}]
set y [on_track [expr {($elbow_bottom + $notch_y - $west_span) / 2}] 0.42]
foreach group [list $test_ports $tap_ports $core_ports $register_ports] {
  set y [on_track [place_column $group $x $y] 0.42]
}

# south edge under the elbow: symbol lanes and frame-start message
set symbol_ports {}
foreach lane {0 1} {
  lappend symbol_ports [interface_ports [lmap signal {valid ready sof pilot ctx* i* q*} {string cat sym $lane _ $signal}]]
}
set frame_ports [interface_ports {frm_valid frm_ready frm_msg*}]
set count [expr {[llength [join $symbol_ports]] + [llength $frame_ports]}]
set south_span [expr {$count * $::vertical_step + 2 * $::group_gap}]
set x [on_track [expr {($notch_x - $south_span) / 2}] 0.48]
set y [expr {$::pin_length / 2}]
foreach group [list {*}$symbol_ports $frame_ports] {
  set x [on_track [place_row $group $x $y] 0.48]
}

# Notch inner edges, next to the inner corner: lanes 0 and 1 on the west arm's edge, lanes 2 and 3 on the south
# arm's. The west strip carries every net of engines 0 and 1 north, so lanes 0 and 1 stand in the 40 um band
# where the channel above the elbow meets the notch, and run west along that channel before they turn south
# into the elbow. Lanes 2 and 3 stand over the channel beside engine 2 and turn west into the elbow at once.
# Both use every second track, so that each pin keeps a free track beside it for access.
set sample_ports {}
foreach lane {0 1 2 3} {
  lappend sample_ports [interface_ports [lmap signal {valid ready ctx* i* q*} {string cat smp $lane _ $signal}]]
}
# The router takes the notch for an obstruction and marks a port that touches it as a short, so these pins stand
# one spacing (0.25 um) inside the notch's edges.
set corner_clearance 2.0
set notch_inset 0.25
set x [expr {$notch_x - $notch_inset - $::pin_length / 2}]
set y [on_track [expr {$notch_y + $corner_clearance}] 0.42]
foreach group [lrange $sample_ports 0 1] {
  set y [on_track [place_column $group $x $y 0.84 1.68] 0.42]
}
set x [on_track [expr {$notch_x + $corner_clearance}] 0.48]
set y [expr {$notch_y - $notch_inset - $::pin_length / 2}]
foreach group [lrange $sample_ports 2 3] {
  set x [on_track [place_row $group $x $y 0.96 1.92] 0.48]
}

# stop on a port left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pins.tcl: [$bterm getName] has no place"
  }
}

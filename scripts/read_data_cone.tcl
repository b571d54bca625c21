# Read data and acknowledge of the register port: the cone of the read-data register
#
# The register port's read-data register (u_reg_port.held_rdata) and its acknowledge (u_reg_port.done_level) load
# from the same completion at the same clk edge. If a flop in the read-data register's cone could change
# asynchronously, an rst_n fall at that edge could let the acknowledge take the completion while the read data
# missed it. This check reads a netlist in OpenSTA, walks the functional D input of every read-data flop back to
# its start points, and fails for any start point that is an input port, or a flop or latch whose asynchronous
# clear or set is driven by anything but a tie-high cell.
#
# Environment: CONE_NETLIST (Verilog), CONE_TOP (top module), CONE_LIBS (Liberty files, space separated),
# CONE_TARGET (instance pattern of the read-data flops, default u_reg_port.held_rdata*), CONE_COUNT (how many
# flops the pattern must find, default 32).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set netlist $::env(CONE_NETLIST)
set top $::env(CONE_TOP)
set target [setting CONE_TARGET {u_reg_port.held_rdata*}]
set expected [setting CONE_COUNT 32]
set async_pins {RESET_B SET_B}

foreach lib $::env(CONE_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "read-data cone: FAIL: $message"
}

# the read-data flops: sequential cells whose name matches the pattern
set flops {}
foreach cell [get_cells -quiet $target] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]] == 1} {
        lappend flops $cell
    }
}
puts "read-data cone: [llength $flops] flops match $target"
if {[llength $flops] != $expected} {
    fail "[llength $flops] read-data flops found, expected $expected"
}

# the driver of a net, as instance and lib cell, or the port
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [list none ""]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        return [list cell [get_property [get_property $inst liberty_cell] name] [get_full_name $inst]]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            return [list port [get_full_name $port]]
        }
    }
    return [list none [get_full_name $net]]
}

# walk each D input back to its start points
set starts [dict create]
set walked 0
foreach flop $flops {
    set d [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    set fanin [get_fanin -to $d -flat -startpoints_only]
    incr walked
    if {[llength $fanin] == 0} {
        fail "[get_full_name $flop]: no start point found behind D"
    }
    foreach pin $fanin {
        if {[get_property $pin is_port]} {
            fail "[get_full_name $flop]: input port [get_full_name $pin] reaches D"
            continue
        }
        dict set starts [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# each start point's asynchronous pins must be tied high
set checked 0
dict for {name _} $starts {
    set cell [get_cells $name]
    set lib_cell [get_property [get_property $cell liberty_cell] name]
    set found 0
    foreach pin_name $async_pins {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
        if {$pin eq ""} {
            continue
        }
        incr found
        set driver [driver_of $pin]
        if {[lindex $driver 0] eq "cell" && [string match "sg13g2_tiehi*" [lindex $driver 1]]} {
            continue
        }
        fail "$name ($lib_cell): $pin_name is driven by [join $driver { }], not a tie-high cell"
    }
    if {$found == 0 && ![string match "sg13g2_dfrbp*" $lib_cell] && ![string match "sg13g2_sdfrbp*" $lib_cell]} {
        puts "read-data cone: $name ($lib_cell) has no asynchronous pin"
    }
    incr checked
}
puts "read-data cone: $walked D inputs walked, $checked start points checked"
if {$checked == 0} {
    fail "no start point was checked"
}
if {$failures > 0} {
    puts "read-data cone: FAIL, $failures problems"
    exit 1
}
puts "read-data cone: PASS, no start point of the read data can change between clk edges"
exit 0

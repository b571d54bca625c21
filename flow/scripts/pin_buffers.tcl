# Buffers at a hardened block's pins

# Put a buffer beside every signal pin of each instance of a block, so that the block's own pin drivers and loads
# never see the long wires between the block and the logic. Outputs get a strong buffer that drives the long wire,
# inputs a small one that the long wire drives. Either kind is left out where its cell is empty. Clock pins are
# left to the tree builder.
# Each buffer is fixed on the row nearest its pin, against the block's edge, since the placer would otherwise pull
# it towards the far end of its long wire.
proc buffer_block_pins {master out_cell in_cell skip report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $report w]
    puts $out [format "%-24s %-10s %-10s %-10s %-10s %s" pin pin_x_um pin_y_um x_um y_um buffer]
    set count 0
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set edge [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in $skip} {
                continue
            }
            if {[$iterm isOutputSignal] ? $out_cell eq "" : $in_cell eq ""} {
                continue
            }

            # insert the buffer
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set place [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
            set path [$inst getName]/$pin
            if {[$iterm isOutputSignal]} {
                insert_buffer -buffer_cell $out_cell -net [get_nets -of_objects [get_pins $path]] \
                    -location $place -buffer_name pin_buffer_$count -net_name pin_net_$count
            } else {
                insert_buffer -buffer_cell $in_cell -load_pins [get_pins $path] \
                    -location $place -buffer_name pin_buffer_$count -net_name pin_net_$count
            }
            set buffer [pin_buffer_of $block $iterm]

            # fix it on the nearest row that meets the block's edge on the pin's side
            set east [expr {abs($pin_x - [$edge xMax]) < abs($pin_x - [$edge xMin])}]
            set width [[$buffer getMaster] getWidth]
            set best ""
            foreach row [$block getRows] {
                set rbox [$row getBBox]
                if {$east && ([$rbox xMin] < [$edge xMax] || [$rbox xMin] > [$edge xMax] + 5 * $dbu)} {
                    continue
                }
                if {!$east && ([$rbox xMax] > [$edge xMin] || [$rbox xMax] < [$edge xMin] - 5 * $dbu)} {
                    continue
                }
                set taken [expr {[dict exists $used [$row getName]] ? [dict get $used [$row getName]] : 0}]
                if {$taken + $width > [$rbox dx]} {
                    continue
                }
                set distance [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $taken]
                }
            }
            if {$best eq ""} {
                utl::error FLW 951 "No row beside $path for its pin buffer."
            }
            lassign $best distance row taken
            set rbox [$row getBBox]
            set x [expr {$east ? [$rbox xMin] + $taken : [$rbox xMax] - $taken - $width}]
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x [$rbox yMin]
            $buffer setPlacementStatus FIRM
            dict set used [$row getName] [expr {$taken + $width}]
            puts $out [format "%-24s %-10.2f %-10.2f %-10.2f %-10.2f %s" $path {*}$place [expr {$x / double($dbu)}] \
                [expr {[$rbox yMin] / double($dbu)}] [$buffer getName]]
            incr count
        }
    }
    close $out
    puts "Pin buffers: $count at the pins of $master"
    return $count
}

# Return the buffer that now sits on the block's pin net.
proc pin_buffer_of {block iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne [$iterm getInst]} {
            return [$other getInst]
        }
    }
    utl::error FLW 952 "No buffer on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

# Put a buffer back between each input port and the logic it reaches, where no buffer, inverter or delay cell
# stands. Timing repair during placement can take a port's buffer out and hang logic on the port itself
# (frm_msg[10], a nand4 and a rebuffer inverter), which the port rule of sign-off refuses. Antenna diodes stay on
# the port.
proc buffer_bare_inputs {cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        set loads {}
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} {
                continue
            }
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {![regexp {^sg13g2_(buf_|inv_|dlygate|dlyb)} [$master getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name port_guard_$count -net_name port_guard_net_$count
        puts "Port guard: [$bterm getName] drove [llength $loads] loads unbuffered"
        incr count
    }
    puts "Port guard: $count input ports buffered again"
    return $count
}

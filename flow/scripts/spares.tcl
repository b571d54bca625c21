# Spare cells

# Put groups of tied-off spare cells on a grid over the rows, so that every row has a group within reach.
proc spare_cells {masters share reach tie_low tie_high clock_port report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock [[$block findBTerm $clock_port] getNet]

    # size the grid from the share of instances and the reach
    set instances [llength [$block getInsts]]
    set wanted [expr {int(ceil($share * $instances / [llength $masters]))}]
    set rows_low [$core yMax]
    set rows_high [$core yMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows_low [expr {min($rows_low, [$box yMin])}]
        set rows_high [expr {max($rows_high, [$box yMax])}]
    }
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {($rows_high - $rows_low) / double($dbu)}]
    # Tiles are a little smaller than twice the reach, since groups under a macro move to the nearest row.
    set columns [expr {max(1, int(ceil($width / (1.7 * $reach))))}]
    set lines [expr {max(1, int(ceil($height / (1.7 * $reach))))}]
    while {$columns * $lines < $wanted} {
        if {$width / $columns > $height / $lines} { incr columns } else { incr lines }
    }

    # place each group at the centre of its tile, tied off and kept
    set out [open $report w]
    puts $out [format "%-6s %-10s %-10s %s" group x_um y_um cells]
    set group 0
    set made 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {int($rows_low + ($line + 0.5) * ($rows_high - $rows_low) / $lines)}]
            lassign [nearest_row $block $x $y] x y
            set names [spare_group $block $db $group $masters $x $y $tie_low $tie_high $clock]
            puts $out [format "%-6d %-10.1f %-10.1f %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
            incr made [llength $names]
            incr group
        }
    }

    # Add a group at the farthest row point while any point is out of reach of every cell of its nearest group,
    # with 10 um to spare for legalization.
    set limit [expr {($reach - 10.0) * $dbu}]
    set step [expr {20 * $dbu}]
    set added 0
    while {1} {
        set places [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d+)_} [$inst getName]] && ![string match *tie* [[$inst getMaster] getName]]} {
                dict lappend places [lindex [split [$inst getName] _] 1] [$inst getLocation]
            }
        }
        set worst 0
        set worst_point {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
                set nearest inf
                dict for {name cells} $places {
                    set farthest 0
                    foreach place $cells {
                        lassign $place gx gy
                        set farthest [expr {max($farthest, abs($gx - $x), abs($gy - [$box yMin]))}]
                    }
                    set nearest [expr {min($nearest, $farthest)}]
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_point [list $x [$box yMin]]
                }
            }
        }
        if {$worst <= $limit} break
        lassign [nearest_row $block {*}$worst_point] x y
        set names [spare_group $block $db $group $masters $x $y $tie_low $tie_high $clock]
        puts $out [format "%-6d %-10.1f %-10.1f %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
        incr made [llength $names]
        incr group
        incr added
    }
    close $out
    puts "Spares: $group groups of [llength $masters] cells on a $columns by $lines grid and $added more, $made cells with their ties"
}

# Move a point into the nearest row, so that no group starts under a macro.
proc nearest_row {block x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - 20 * [$block getDbUnitsPerMicron])}]
        set inside_y [$box yMin]
        set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inside_x $inside_y]
        }
    }
    lrange $best 1 2
}

proc spare_group {block db group masters x y tie_low tie_high clock} {
    set cells {}
    set ties {}
    foreach master $masters {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_[string map {sg13g2_ ""} $master]]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            # Clock the flops, so they join the tree, hold a reset inactive and every other input low. With no
            # clock net the flop's clock pin is tied low too.
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getSigType] eq "CLOCK" && $clock ne ""} {
                $iterm connect $clock
            } elseif {[string match RESET* [$mterm getName]] || [string match SET* [$mterm getName]]} {
                $iterm connect [spare_tie $block $db $group $tie_high ties cells]
            } else {
                $iterm connect [spare_tie $block $db $group $tie_low ties cells]
            }
        }
        lappend cells $inst
    }
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    return [lmap inst $cells {$inst getName}]
}

# Return a tie net of the group with room for one more load, adding a tie cell when the last is full.
proc spare_tie {block db group tie ties_name cells_name} {
    upvar $ties_name ties $cells_name cells
    lassign $tie master pin
    if {[dict exists $ties $master]} {
        set net [dict get $ties $master]
        if {[llength [$net getITerms]] <= 8} {
            return $net
        }
    }
    set count [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] $master]]
    set name spare_${group}_[string map {sg13g2_ ""} $master]_$count
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    lappend cells $inst
    dict set ties $master $net
    return $net
}

# Spare-cell map

# Check that every point of every row has a spare group within reach along the row and across it, and draw a map
# in tiles of a given size: S a group, o rows within reach, ! rows out of reach, # a macro, . nothing.
proc spare_map {prefix reach tile report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # gather the groups' centres
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp "^${prefix}(\[0-9\]+)_" [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centres {}
    set cells 0
    dict for {group points} $groups {
        set x 0.0
        set y 0.0
        foreach {px py} $points {
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [expr {[llength $points] / 2}]
        incr cells $count
        lappend centres [list $group [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    }
    if {![llength $centres]} {
        utl::error FLW 941 "No spare groups named $prefix*."
    }

    # sample each row every 5 um and find its nearest group
    set step 5.0
    set worst 0.0
    set worst_place {}
    set out_of_reach 0
    set samples 0
    set covered [dict create]
    set lacking [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + $step}]} {
            set nearest ""
            foreach centre $centres {
                lassign $centre group gx gy
                set distance [expr {max(abs($gx - $x), abs($gy - $y))}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            incr samples
            set key "[expr {int($x / $tile)}] [expr {int($y / $tile)}]"
            if {$nearest > $reach} {
                incr out_of_reach
                dict set lacking $key 1
            } else {
                dict set covered $key 1
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_place [list $x $y]
            }
        }
    }

    # draw the map, north at the top
    set die [$block getDieArea]
    set columns [expr {int(ceil([$die xMax] / double($dbu) / $tile))}]
    set lines [expr {int(ceil([$die yMax] / double($dbu) / $tile))}]
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set column [expr {int([$box xMin] / $dbu / $tile)}]} {$column < int(ceil([$box xMax] / double($dbu) / $tile))} {incr column} {
            for {set line [expr {int([$box yMin] / $dbu / $tile)}]} {$line < int(ceil([$box yMax] / double($dbu) / $tile))} {incr line} {
                dict set macros "$column $line" 1
            }
        }
    }
    set marks [dict create]
    foreach centre $centres {
        lassign $centre group gx gy
        dict set marks "[expr {int($gx / $tile)}] [expr {int($gy / $tile)}]" 1
    }
    set out [open $report w]
    puts $out [format "groups %d cells %d reach_um %.0f worst_um %.1f at %s samples %d out_of_reach %d" \
        [llength $centres] $cells $reach $worst [lmap value $worst_place {format %.1f $value}] $samples $out_of_reach]
    puts $out "map: one character per $tile um, north at the top"
    for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
        set text ""
        for {set column 0} {$column < $columns} {incr column} {
            set key "$column $line"
            if {[dict exists $marks $key]} {
                append text S
            } elseif {[dict exists $lacking $key]} {
                append text !
            } elseif {[dict exists $covered $key]} {
                append text o
            } elseif {[dict exists $macros $key]} {
                append text #
            } else {
                append text .
            }
        }
        puts $out $text
    }
    puts $out [format "%-6s %-10s %s" group x_um y_um]
    foreach centre [lsort -integer -index 0 $centres] {
        puts $out [format "%-6d %-10.1f %.1f" {*}$centre]
    }
    close $out
    puts [format "Spares: %d groups, %d cells, farthest row point %.1f um from a group" [llength $centres] $cells $worst]
    if {$out_of_reach} {
        utl::error FLW 942 [format "%d row points lie over %.0f um from a spare group, the worst at %s." \
            $out_of_reach $reach $worst_place]
    }
}

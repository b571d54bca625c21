# Census of placed cells

set repo [file dirname [file dirname [file normalize [info script]]]]
set level [expr {[info exists ::env(CENSUS_LEVEL)] ? $::env(CENSUS_LEVEL) : "ctr_engine"}]
set odb_file [expr {[info exists ::env(CENSUS_ODB)] ? $::env(CENSUS_ODB) :
    "$repo/build/$level/results/ihp-sg13g2/$level/base/6_final.odb"}]
set synth_file [expr {[info exists ::env(CENSUS_SYNTH)] ? $::env(CENSUS_SYNTH) : ""}]
set out_file [expr {[info exists ::env(CENSUS_OUT)] ? $::env(CENSUS_OUT) : ""}]

# load the layout
if {![file isfile $odb_file]} {
    utl::error FLW 961 "Census: no database at $odb_file."
}
puts "Census: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    utl::error FLW 962 "Census: no block in $odb_file."
}
set dbu [$block getDbUnitsPerMicron]

# Classes are tried in this order. Spares come ahead of flops and ties, so a spare group's flop and ties count
# as spares. Buffers and inverters that repair made under other names (source TIMING) count as repair too.
# Only core masters of the kit's library fall to logic, so a stray master leaves the classes short of the total.
set classes {macros flops clock_gates clock_tree repair_buffers hold_cells port_buffers decap spares tie_cells
    antenna_diodes logic}
proc classify {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} { return macros }
    if {[string match sg13g2_fill_* $cell]} { return fillers }
    if {[string match sg13g2_decap_* $cell]} { return decap }
    if {[regexp {^spare_\d+_} $name]} { return spares }
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match ANTENNA_* $name]} { return antenna_diodes }
    if {$cell in {sg13g2_tiehi sg13g2_tielo}} { return tie_cells }
    if {[regexp {^sg13g2_s?lgcp_} $cell]} { return clock_gates }
    if {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} { return flops }
    if {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name]} { return clock_tree }
    if {[regexp {^hold\d} $name]} { return hold_cells }
    if {[regexp {^(input|output)\d+$|^pin_buffer_\d|^scan_port_} $name]} { return port_buffers }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew)\d} $name]} { return repair_buffers }
    if {[$inst getSourceType] eq "TIMING" && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} { return repair_buffers }
    if {[string match sg13g2_* $cell] && [$master getType] eq "CORE"} { return logic }
    return unclassified
}

# sort every instance into its class
set count [dict create]
set area [dict create]
set macro_masters [dict create]
set unknown [dict create]
foreach class [concat $classes fillers unclassified] {
    dict set count $class 0
    dict set area $class 0.0
}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [classify $inst]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
    if {$class eq "macros"} {
        dict lappend macro_masters [$master getName] $cell_area
    } elseif {$class eq "unclassified"} {
        dict incr unknown [$master getName]
    }
    incr total
}
puts "Census: $total instances in [$block getName]"

# count the synthesized netlist's cells, splitting off macros by their master in the layout
set synth_cells ""
if {$synth_file ne ""} {
    if {![file isfile $synth_file]} {
        utl::error FLW 963 "Census: no synthesized netlist at $synth_file."
    }
    set synth_cells 0
    set synth_macros 0
    set synth_modules 0
    set db [ord::get_db]
    set channel [open $synth_file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]} {
            continue
        }
        if {$cell eq "module"} {
            incr synth_modules
            continue
        }
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            close $channel
            utl::error FLW 964 "Census: $cell of $name in $synth_file is no master of the layout."
        }
        if {[$master isBlock]} { incr synth_macros } else { incr synth_cells }
    }
    close $channel
    # A second module would be counted as a cell of the first, so only a flat netlist is taken.
    if {$synth_modules != 1} {
        utl::error FLW 965 "Census: $synth_file holds $synth_modules modules, not one flat module."
    }
    puts "Census: $synth_cells cells and $synth_macros macros in $synth_file"
}

# Work out the core's area from the die's outline, since the top's core is an L that the database keeps only
# as its bounding box. Each notch of the die, grown by the core margin, is cut out of the core's box.
proc grid_cells {xs ys} {
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set cells {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            lappend cells [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        }
    }
    return $cells
}

proc inside_polygon {points x y} {
    set inside 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

set core [$block getCoreArea]
set die [$block getDieArea]
set outline {}
catch {set outline [[$block getDieAreaPolygon] getPoints]}
if {[llength $outline] < 3} {
    set outline [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
        [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
}
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set notches {}
foreach cell [grid_cells [lmap point $outline {lindex $point 0}] [lmap point $outline {lindex $point 1}]] {
    lassign $cell x1 y1 x2 y2
    if {![inside_polygon $outline [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} {
        lappend notches [list [expr {$x1 - $margin_x}] [expr {$y1 - $margin_y}] [expr {$x2 + $margin_x}] [expr {$y2 + $margin_y}]]
    }
}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach notch $notches {
    lassign $notch x1 y1 x2 y2
    lappend xs [expr {max([$core xMin], min([$core xMax], $x1))}] [expr {max([$core xMin], min([$core xMax], $x2))}]
    lappend ys [expr {max([$core yMin], min([$core yMax], $y1))}] [expr {max([$core yMin], min([$core yMax], $y2))}]
}
set core_area 0.0
foreach cell [grid_cells $xs $ys] {
    lassign $cell x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set cut 0
    foreach notch $notches {
        lassign $notch nx1 ny1 nx2 ny2
        if {$x > $nx1 && $x < $nx2 && $y > $ny1 && $y < $ny2} {
            set cut 1
            break
        }
    }
    if {!$cut} {
        set core_area [expr {$core_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
}

# add up the totals
set counted [expr {$total - [dict get $count fillers]}]
set cells [expr {$counted - [dict get $count macros] - [dict get $count unclassified]}]
set cell_area 0.0
foreach class $classes {
    if {$class ne "macros"} {
        set cell_area [expr {$cell_area + [dict get $area $class]}]
    }
}
set macro_area [dict get $area macros]
set decap_area [dict get $area decap]
set spec_utilization [expr {($cell_area + $macro_area) / $core_area}]
set tool_utilization [expr {($cell_area - $decap_area + $macro_area) / $core_area}]

# write the table
set lines {}
lappend lines "Census of [$block getName] from $odb_file"
lappend lines ""
lappend lines [format "%-34s %10s %14s %8s" class instances area_um2 share]
set sum 0
foreach class [concat $classes unclassified] {
    set number [dict get $count $class]
    if {$class eq "unclassified" && $number == 0} continue
    lappend lines [format "%-34s %10d %14.1f %7.2f%%" [string map {_ " "} $class] $number [dict get $area $class] \
        [expr {$counted ? 100.0 * $number / $counted : 0.0}]]
    if {$class ne "unclassified"} {
        incr sum $number
    }
    if {$class eq "macros"} {
        foreach master [lsort [dict keys $macro_masters]] {
            set areas [dict get $macro_masters $master]
            lappend lines [format "  %-32s %10d %14.1f" $master [llength $areas] [tcl::mathop::+ {*}$areas]]
        }
    }
}
lappend lines [format "%-34s %10d %14.1f %7.2f%%" total $sum [expr {$cell_area + $macro_area}] 100.0]
lappend lines [format "%-34s %10d %14.1f" "fillers (not counted)" [dict get $count fillers] [dict get $area fillers]]
lappend lines ""
lappend lines [format "%-52s %12d" "placed standard cells without fillers" $cells]
lappend lines [format "%-52s %12d" "placed standard cells without fillers or decap" [expr {$cells - [dict get $count decap]}]]
if {$synth_cells ne ""} {
    lappend lines [format "%-52s %12d" "synthesized standard cells" $synth_cells]
    lappend lines [format "%-52s %12d" "synthesized macros" $synth_macros]
    if {$synth_cells} {
        lappend lines [format "%-52s %12.3f" "placed over synthesized standard cells" [expr {double($cells) / $synth_cells}]]
    }
}
lappend lines [format "%-52s %12.1f" "standard-cell area without fillers, um2" $cell_area]
lappend lines [format "%-52s %12.1f" "  of which decap, um2" $decap_area]
lappend lines [format "%-52s %12.1f" "  of which spares, um2" [dict get $area spares]]
lappend lines [format "%-52s %12.1f" "macro area, um2" $macro_area]
lappend lines [format "%-52s %12.1f" "core area, um2" $core_area]
lappend lines [format "%-52s %11.2f%%" "utilization, cells with decap and spares and macros" [expr {100 * $spec_utilization}]]
lappend lines [format "%-52s %11.2f%%" "utilization, decap left out as OpenROAD counts" [expr {100 * $tool_utilization}]]
puts [join $lines \n]

# Fail before writing, so that a census that leaves instances out never stands as a result.
set classified [expr {$sum + [dict get $count fillers]}]
if {$classified != $total} {
    set masters [lmap {master number} $unknown {format "%s (%d)" $master $number}]
    utl::error FLW 966 "Census: classes do not sum to the total, $classified of $total instances classified,\
        unclassified masters: [join $masters {, }]."
}

if {$out_file ne ""} {
    file mkdir [file dirname $out_file]
    set channel [open $out_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "Census: written to $out_file"
}

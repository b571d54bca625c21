# ctr_engine fill

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Take the fill out of the TopMetal1 corridor, and off TopMetal2, which is filled below.
lassign $::env(ENGINE_TM1_CORRIDOR) corridor_west corridor_east
set west [expr {[$core xMin] + round($corridor_west * $dbu)}]
set east [expr {[$core xMin] + round($corridor_east * $dbu)}]
set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && [$box xMax] > $west && [$box xMin] < $east)} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "Fill: $removed shapes taken off TopMetal2 and the TopMetal1 corridor"

# TopMetal2 corridors for the top
# The top runs signal nets east over the engine across the pin rows, and its supply straps in pairs at a
# fixed pitch. Fill keeps 3.5 um from both, 0.5 um more than the kit's rule TM2Fil.c asks.
set clearance 3.5
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$bterm getBBox]
    set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
}
set margin $::env(ENGINE_TM2_BAND_MARGIN)
set band_low [expr {$pin_low / double($dbu) - $margin}]
set band_high [expr {$pin_high / double($dbu) + $margin}]
set keep_out [list [list [expr {$band_low - $clearance}] [expr {$band_high + $clearance}]]]

set height [expr {[$die dy] / double($dbu)}]
set width [expr {[$die dx] / double($dbu)}]
set strap $::env(ENGINE_TM2_STRAP_WIDTH)
set pair [expr {2 * $strap + $::env(ENGINE_TM2_STRAP_SPACING)}]
set pitch $::env(ENGINE_TM2_STRAP_PITCH)
set report [open $::env(REPORTS_DIR)/tm2_corridors.txt w]
puts $report [format "%-8s %-10s %s" corridor low_um high_um]
puts $report [format "%-8s %-10.2f %.2f" signals $band_low $band_high]
for {set low $::env(ENGINE_TM2_STRAP_OFFSET)} {$low < $height} {set low [expr {$low + $pitch}]} {
    lappend keep_out [list [expr {$low - $clearance}] [expr {$low + $pair + $clearance}]]
    puts $report [format "%-8s %-10.2f %.2f" supply $low [expr {$low + $pair}]]
}
close $report

# rows of fill between the corridors
# Pieces are at most 10 um on a side (TM2Fil.a1) and at least 5 (TM2Fil.a), 3 um apart (TM2Fil.b), and
# each span is cut into equal pieces. Half the spacing is kept from the die's edge, so abutted blocks keep it too.
set size 10.0
set space 3.0
set edge [expr {$space / 2}]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc fill_pieces {low high size space} {
    set length [expr {$high - $low}]
    if {$length < $size / 2} {
        return {}
    }
    set count [expr {int(ceil(($length + $space) / ($size + $space)))}]
    set piece [expr {($length - ($count - 1) * $space) / $count}]
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
        set start [expr {$low + $index * ($piece + $space)}]
        lappend pieces [list $start [expr {$start + $piece}]]
    }
    return $pieces
}

proc on_grid {value dbu grid} {
    expr {int(round($value * $dbu / $grid)) * $grid}
}

set free {}
set bottom $edge
foreach range [lsort -real -index 0 $keep_out] {
    lassign $range low high
    if {$low > $bottom} {
        lappend free [list $bottom [expr {min($low, $height - $edge)}]]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {$bottom < $height - $edge} {
    lappend free [list $bottom [expr {$height - $edge}]]
}
set columns [fill_pieces $edge [expr {$width - $edge}] $size $space]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set filled 0
foreach range $free {
    foreach row [fill_pieces {*}$range $size $space] {
        lassign [lmap value $row {on_grid $value $dbu $grid}] y1 y2
        foreach column $columns {
            lassign [lmap value $column {on_grid $value $dbu $grid}] x1 x2
            odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
            set filled [expr {$filled + double($x2 - $x1) * ($y2 - $y1)}]
        }
    }
}
set filled [expr {$filled / $dbu / $dbu}]

# check the kit's least global TopMetal2 density
set density [expr {$filled / ($width * $height)}]
puts [format "Fill: TopMetal2 %.1f%% of the die, signal band %.2f to %.2f um" [expr {100 * $density}] $band_low $band_high]
if {$density < 0.25} {
    utl::error FLW 931 [format "TopMetal2 fill reaches %.1f%%, under the kit's 25%%; revisit the corridors." [expr {100 * $density}]]
}
puts "Fill: [llength [$block getFills]] shapes"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

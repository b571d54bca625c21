# Decoupling cells

# Fill a share of the standard-cell area with decap, where the supply drops most.
proc insert_decap_share {share least cells report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }

    # Each cell's value is its area, so the target is an area too.
    set target [expr {$share * $area}]
    set values {}
    foreach name $cells {
        set master [[ord::get_db] findMaster $name]
        lappend values $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    analyze_power_grid -net VDD
    insert_decap -target_cap $target -cells $values

    set placed 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $cells} {
            set master [$inst getMaster]
            set placed [expr {$placed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set out [open $report w]
    puts $out "cell_area_um2 [format %.0f $area]"
    puts $out "decap_area_um2 [format %.0f $placed]"
    puts $out "decap_share [format %.4f [expr {$placed / $area}]]"
    close $out
    puts "Decap: [format %.0f $placed] um2, [format %.1f [expr {100 * $placed / $area}]]% of [format %.0f $area] um2 of cells"
    if {$placed < $least * $area} {
        utl::error FLW 931 "Decap reached [format %.0f $placed] um2, under [format %.1f [expr {100 * $least}]]% of the cells."
    }
}

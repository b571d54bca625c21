# ctr_engine macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc on_grid {value grid} {
    expr {int($value / $grid) * $grid}
}
set site [expr {round(0.48 * $dbu)}]

# find the macros by master
set buffers {}
set state {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_256x32* $master]} {
        lappend buffers $inst
    } elseif {[string match RM_IHPSG13_1P_64x64* $master]} {
        lappend state $inst
    }
}
set symbol {}
set burst {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    if {[string match $::env(ENGINE_SYMBOL_BUFFER) [$inst getName]]} {
        lappend symbol $inst
    } else {
        lappend burst $inst
    }
}
if {[llength $burst] != 2 || [llength $symbol] != 1 || [llength $state] != 1} {
    utl::error FLW 911 "Expected two burst buffers, one symbol buffer and one loop-state macro;\
        found [llength $burst], [llength $symbol] and [llength $state]."
}

# place the burst buffers along the north edge, pins facing south
# Every corner goes on the Metal2 track pitch, so the macros' pins line up with the tracks.
set west [$core xMin]
set east [$core xMax]
set north [$core yMax]
set south [$core yMin]
lassign $burst first second
set height [[$first getMaster] getHeight]
set y [on_grid [expr {$north - $height}] $grid]
$first setLocation [on_grid $west $grid] $y
$first setOrient R0
$second setLocation [on_grid [expr {$east - [[$second getMaster] getWidth]}] $site] $y
$second setOrient R0

# place the symbol buffer and the loop state along the south edge, mirrored so the pins face north
# A mirrored instance keeps its lower left corner at the location given.
$symbol setOrient MX
$symbol setLocation [on_grid $west $grid] $south
$state setOrient MX
$state setLocation [on_grid [expr {$east - [[$state getMaster] getWidth]}] $site] $south

# fix them, so the macro placer passes them over
foreach inst [concat $burst $symbol $state] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-4s at %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

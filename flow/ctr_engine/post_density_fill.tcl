# ctr_engine fill

# Take the fill off TopMetal2, which the top routes over the engine, and out of the TopMetal1 corridor.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
puts "Fill: $removed shapes taken off TopMetal2 and the TopMetal1 corridor, [llength [$block getFills]] left"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

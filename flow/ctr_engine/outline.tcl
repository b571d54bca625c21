# ctr_engine outline

set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(ENGINE_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(ENGINE_CORE_MARGIN) / $row_height) * $row_height}]
set width [expr {ceil($::env(ENGINE_CORE_WIDTH) / $site_width) * $site_width}]

# sum the macros and the synthesized cells
set macro_area 0.0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$::env(ENGINE_CELL_AREA) ne ""} {
    set cell_area $::env(ENGINE_CELL_AREA)
}

# size the height from the cell area
# The measured placed area already holds decap and spares; an estimate adds them, and the growth from scan,
# tree and repair, to the synthesized area.
if {$::env(ENGINE_PLACED_AREA) ne ""} {
    set cells $::env(ENGINE_PLACED_AREA)
} else {
    set extra [expr {1 + $::env(ENGINE_DECAP_SHARE) + $::env(ENGINE_SPARE_SHARE)}]
    set cells [expr {$cell_area * $::env(ENGINE_GROWTH) * $extra}]
}
set height [expr {($cells + $macro_area) / $::env(ENGINE_UTILIZATION) / $width}]
set height [expr {round($height / $row_height) * $row_height}]

set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [lmap value $core {format %.2f $value}]
set ::env(DIE_AREA) [lmap value $die {format %.2f $value}]
unset -nocomplain ::env(CORE_UTILIZATION)

# report the outline
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "core_area_um $::env(CORE_AREA)"
puts $report "die_area_um $::env(DIE_AREA)"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "synthesized_cell_area_um2 [format %.0f $cell_area]"
puts $report "cell_budget_um2 [format %.0f $cells]"
puts $report "rows [expr {round($height / $row_height)}]"
puts $report "target_utilization $::env(ENGINE_UTILIZATION)"
close $report
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA), macros [format %.0f $macro_area] um2"

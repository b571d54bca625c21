# Top metal fill clean-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOW_DIR)/outline.tcl

# Take the top's fill off every engine and a margin round it. The engines bring their own fill, which leaves
# their TopMetal1 corridor and TopMetal2 band and strap channels free for the top's wires and straps, and their
# fill may reach their edge.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctr_engine"} {
        lappend keep_outs [$inst getBBox]
    }
}
set margins {Metal1 0.6 Metal2 0.6 Metal3 0.6 Metal4 0.6 Metal5 0.6 TopMetal1 3.0 TopMetal2 3.0}

# Fill in the notch lies outside the die. On Metal1 to Metal5 the die margin along the notch edges gets the
# finish stage's fill instead (fill.py), which reaches the outline.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set margin_left [expr {round(($notch_x - $margin_x) * $dbu)}]
set margin_bottom [expr {round(($notch_y - $margin_y) * $dbu)}]
set margin_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    set margin [expr {round([dict get $margins $layer] * $dbu)}]
    set drop [expr {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom}]
    if {$layer in $margin_layers && [$box xMax] > $margin_left && [$box yMax] > $margin_bottom} {
        set drop 1
    }
    foreach engine $keep_outs {
        if {[$box xMax] > [$engine xMin] - $margin && [$box xMin] < [$engine xMax] + $margin &&
            [$box yMax] > [$engine yMin] - $margin && [$box yMin] < [$engine yMax] + $margin} {
            set drop 1
            break
        }
    }
    if {$drop} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "Fill: $removed shapes taken off the engines, the notch and its margin, [llength [$block getFills]] left"

# report the top's own fill by layer
set areas [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict incr areas [[$fill getTechLayer] getName] [expr {[$box dx] / $dbu * [$box dy] / $dbu}]
}
set out [open $::env(REPORTS_DIR)/metal_fill.txt w]
puts $out [format "%-10s %s" layer fill_um2]
dict for {layer area} $areas {
    puts $out [format "%-10s %d" $layer $area]
}
close $out
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ctr_engine views for the top

set corner $::env(ENGINE_CORNER)
set views $::env(ENGINE_VIEWS)
set results $::env(ENGINE_RESULTS)
file mkdir $views

# Load one corner alone, since with several loaded every view gets the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $results/6_final.odb

# read the constraints without driving cells, with the tree built, then the parasitics
set ::clock_tree_built 1
read_sdc $::env(ENGINE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ctr_engine_$corner.spef
read_spef $views/ctr_engine_$corner.spef
set_propagated_clock [all_clocks]

# write the timing model with the tree's latency and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ctr_engine_$corner $views/ctr_engine_$corner.lib
puts "Views: ctr_engine_$corner.lib and ctr_engine_$corner.spef"

# Obstruct only the engine's own shapes on TopMetal1 (straps and fill) and TopMetal2 (fill), so the top can
# route over the rest of both layers. Fill on either layer needs 3 um from other metal on it (TM1Fil.c,
# TM2Fil.c), more than the router keeps from an obstruction (1.64 um on TopMetal1, 2 um on TopMetal2), so
# those obstructions are the fill grown by 1.4 um on TopMetal1 and 1 um on TopMetal2.
proc rect_line {box dbu {grow 0.0}} {
    set corners [list [expr {[$box xMin] / double($dbu) - $grow}] [expr {[$box yMin] / double($dbu) - $grow}] \
        [expr {[$box xMax] / double($dbu) + $grow}] [expr {[$box yMax] / double($dbu) + $grow}]]
    format "      RECT %.3f %.3f %.3f %.3f ;" {*}$corners
}

proc write_engine_lef {lef} {
    write_abstract_lef -bloat_occupied_layers $lef.full
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shapes [dict create TopMetal1 {} TopMetal2 {}]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    dict lappend shapes TopMetal1 [rect_line $box $dbu]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {$layer eq "TopMetal2"} {
            dict lappend shapes $layer [rect_line [$fill getRect] $dbu 1.0]
        } elseif {$layer eq "TopMetal1"} {
            dict lappend shapes $layer [rect_line [$fill getRect] $dbu 1.4]
        }
    }
    set in [open $lef.full]
    set lines [split [read $in] \n]
    close $in
    set out [open $lef w]
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            dict for {layer rects} $shapes {
                if {[llength $rects] == 0} {
                    continue
                }
                puts $out "    LAYER $layer ;"
                puts $out [join $rects \n]
            }
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [dict exists $shapes $layer]
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $out
    file delete $lef.full
    return [lmap {layer rects} $shapes {format "%d on %s" [llength $rects] $layer}]
}

# write the abstract, netlist, constraints and layout once
if {$corner eq "slow"} {
    set obstructions [write_engine_lef $views/ctr_engine.lef]
    write_verilog $views/ctr_engine.v
    write_sdc -no_timestamp $views/ctr_engine.sdc
    file copy -force $results/6_final.gds $views/ctr_engine.gds
    puts "Views: ctr_engine.lef with obstructions [join $obstructions {, }], ctr_engine.v, ctr_engine.sdc, ctr_engine.gds"
}

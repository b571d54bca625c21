# Floorplan and scan check of a placed partition

set failures 0
set passes 0
proc verdict {ok name detail} {
    global failures passes
    if {$ok} {
        puts "PASS $name: $detail"
        incr passes
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# load the placed design
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking [$block getName] in $::env(ENGINE_ODB)"

# collect macros and cells
set macros {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] ni $::env(FILL_CELLS)} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    }
}

if {$::env(ENGINE_CHECK_LAYOUT)} {
    # check utilization against the target
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
    # Count as the specification does: placed cells with decap and spares, filler left out, and macros, over the
    # core. Before decap is placed, the planned decap share stands in for it.
    set decap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_decap_* [$master getName]]} {
            set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set counted $cell_area
    set basis "with its decap"
    if {$decap_area == 0} {
        set counted [expr {$cell_area * (1 + $::env(ENGINE_DECAP_SHARE))}]
        set basis "with the planned [format %.1f [expr {100 * $::env(ENGINE_DECAP_SHARE)}]]% of decap"
    }
    set utilization [expr {($counted + $macro_area) / ([$core dx] * double([$core dy]))}]
    set target $::env(ENGINE_UTILIZATION)
    verdict [expr {abs($utilization - $target) <= 0.01}] utilization \
        "[format %.2f [expr {100 * $utilization}]]% of the core for $cells cells $basis and [llength $macros] macros, target [format %.0f [expr {100 * $target}]]% within one point"

    # check the macros: count, rows, orientation, grid and status
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set north {}
    set south {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        set orient [$inst getOrient]
        if {[$box yMax] == [$core yMax]} {
            lappend north $name
            set ok [expr {$orient eq "R0"}]
        } elseif {[$box yMin] == [$core yMin]} {
            lappend south $name
            set ok [expr {$orient eq "MX"}]
        } else {
            set ok 0
        }
        set ok [expr {$ok && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
        set ok [expr {$ok && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
        set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        verdict $ok macro/$name "[[$inst getMaster] getName] $orient at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus]"
    }
    verdict [expr {[llength $north] == 2 && [llength $south] == 2}] macro_rows \
        "north [join $north {, }]; south [join $south {, }]"
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
            if {!$apart} {
                verdict 0 macro_overlap "[$first getName] and [$second getName]"
            }
        }
    }

    # check the keep-outs around the macros
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
                [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    verdict [expr {[llength $intruders] == 0}] keepout \
        "[llength $intruders] cells within [um $halo_x] x [um $halo_y] um of a macro [lrange $intruders 0 4]"

    # check the pins: west edge, logic band, horizontal layers
    set band_low [$core yMin]
    set band_high [$core yMax]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} {
            set band_low [expr {max($band_low, [$box yMax])}]
        } else {
            set band_high [expr {min($band_high, [$box yMin])}]
        }
    }
    set misplaced {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        incr pins
        set ok 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_low && [$box yMax] <= $band_high
                    && $layer in {Metal3 Metal5}}]
            }
        }
        if {!$ok} {
            lappend misplaced [$bterm getName]
        }
    }
    verdict [expr {$pins > 0 && [llength $misplaced] == 0}] pins \
        "$pins signal pins, [llength $misplaced] off the west edge's band or layers [lrange $misplaced 0 4]"

    # check the routing layers
    set top [$block getMaxRoutingLayer]
    set top_name [expr {$top > 0 ? [[[ord::get_db_tech] findRoutingLayer $top] getName] : "none"}]
    verdict [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && $top_name eq "Metal5"}] routing_layers \
        "settings $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), database tops out at $top_name"

    # check the supply: every macro pin joined, both nets whole, corridor free of straps
    set loose {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    verdict [expr {[llength $loose] == 0}] macro_supply "[llength $loose] supply pins unjoined [lrange $loose 0 4]"
    foreach net {VDD VSS} {
        set ok [expr {![catch {check_power_grid -net $net} message]}]
        verdict $ok grid/$net [expr {$ok ? "whole" : $message}]
    }
    lassign $::env(ENGINE_TM1_CORRIDOR) corridor_west corridor_east
    set corridor_west [expr {[$core xMin] + round($corridor_west * $dbu)}]
    set corridor_east [expr {[$core xMin] + round($corridor_east * $dbu)}]
    set in_corridor 0
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            continue
        }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                if {[$box xMax] > $corridor_west && [$box xMin] < $corridor_east} {
                    incr in_corridor
                }
            }
        }
    }
    verdict [expr {$in_corridor == 0}] corridor "$in_corridor TopMetal1 shapes from [um $corridor_west] to [um $corridor_east] um"

    # check the spares: their share, and a group within reach of every row
    set groups {}
    set spares 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName]] && ![string match *tie* [[$inst getMaster] getName]]} {
            incr spares
            dict set groups [lindex [split [$inst getName] _] 1] [$inst getLocation]
        }
    }
    set reach [expr {$::env(ENGINE_SPARE_REACH) * $dbu}]
    set worst 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {20 * $dbu}]} {
            set nearest inf
            dict for {group place} $groups {
                lassign $place gx gy
                set nearest [expr {min($nearest, max(abs($gx - $x), abs($gy - [$box yMin])))}]
            }
            set worst [expr {max($worst, $nearest)}]
        }
    }
    set share [expr {double($spares) / $cells}]
    verdict [expr {$worst <= $reach && $share >= 0.8 * $::env(ENGINE_SPARE_SHARE)}] spares \
        "$spares spare cells ([format %.2f [expr {100 * $share}]]% of instances) in [dict size $groups] groups, every row within [um $worst] um of one"

    # check the scan chains: walk each from scan_out back to scan_in
    set scan_flops {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend scan_flops $inst
        } elseif {[[$inst getMaster] getName] in {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
            lappend plain_flops $inst
        }
    }
    verdict [expr {[llength $plain_flops] == 0}] scan_swap \
        "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lmap inst [lrange $plain_flops 0 4] {$inst getName}]"
    set enable [[$block findBTerm scan_en] getNet]
    set free_enable 0
    foreach inst $scan_flops {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            incr free_enable
        }
    }
    verdict [expr {$free_enable == 0}] scan_enable "$free_enable scan flops with no scan enable"
    set seen 0
    set lengths {}
    for {set chain 0} {$chain < $::env(ENGINE_SCAN_CHAINS)} {incr chain} {
        set port [$block findBTerm scan_out\[$chain\]]
        set start [[$block findBTerm scan_in\[$chain\]] getNet]
        set net [$port getNet]
        set length 0
        set ok 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            if {$net eq $start} {
                set ok 1
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            # Step back through port buffers and repair buffers to the flop.
            set scd [$driver findITerm SCD]
            if {$scd eq "NULL"} {
                set input ""
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} {
                        set input $iterm
                    }
                }
                if {$input eq ""} {
                    break
                }
                set net [$input getNet]
                continue
            }
            incr length
            set net [$scd getNet]
        }
        lappend lengths $length
        incr seen $length
        verdict $ok chain/$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict [expr {$seen == [llength $scan_flops] && $longest <= $shortest * 1.1 + 1}] chains \
        "$seen of [llength $scan_flops] scan flops on $::env(ENGINE_SCAN_CHAINS) chains of $shortest to $longest"
}

# check the constraints of one mode: no name that matches nothing, no unconstrained endpoint
set mode $::env(SIGNOFF_MODE)
with_output_to_variable message {read_sdc $::env(ENGINE_SDC)}
set missing [regexp -all -line {not found|matches nothing|no match} $message]
verdict [expr {$missing == 0}] sdc/$mode "$missing names that match nothing [string range $message 0 300]"
with_output_to_variable message {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
set gaps [regexp -all -line {^Warning} $message]
verdict [expr {$gaps == 0}] constrained/$mode "$gaps gaps [string trim [string range $message 0 400]]"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
    exit 1
}

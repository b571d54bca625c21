# ctr_engine supply drop

set results $::env(ENGINE_RESULTS)
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ENGINE_VIEW_SDC)
read_spef $::env(ENGINE_VIEWS)/ctr_engine_typ.spef
set_propagated_clock [all_clocks]

# Take the activity from a dump of the workload where one is given.
# Otherwise every net toggles in a share of the cycles, since the timer's own propagation
# drives XOR trees far above one toggle a cycle and puts 0.17 mW into a single gate.
if {$::env(ENGINE_IR_VCD) ne ""} {
    read_vcd -scope $::env(ENGINE_IR_SCOPE) $::env(ENGINE_IR_VCD)
} else {
    set_power_activity -global -activity $::env(ENGINE_IR_ACTIVITY)
    set_power_activity -input -activity $::env(ENGINE_IR_ACTIVITY)
}
report_power

# Feed each net at its TopMetal1 straps, as the top does, and hold the worst drop to the limit.
set failed 0
foreach {net volts} {VDD 1.2 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
    set in [open $::env(REPORTS_DIR)/ir_$net.csv]
    gets $in
    set worst 0.0
    while {[gets $in line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        set worst [expr {max($worst, $drop)}]
    }
    close $in
    set share [expr {100 * $worst / 1.2}]
    puts [format "IR %s: worst drop %.1f mV, %.2f%% of the supply, limit %.2f%%" $net [expr {1000 * $worst}] $share $::env(ENGINE_IR_LIMIT)]
    if {$share > $::env(ENGINE_IR_LIMIT)} {
        incr failed
    }
}
if {$failed} {
    puts "ir: the drop exceeds the limit"
    exit 1
}

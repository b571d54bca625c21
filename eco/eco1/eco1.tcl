# Register-port reset ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(ECO_START_DIR)
set results $::env(RESULTS_DIR)
read_db $start/5_route.odb
read_sdc $start/5_route.sdc
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name is missing from the start database"
    }
    return $net
}

proc eco_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name is missing from the start database"
    }
    return $inst
}

# The first stage of u_enable_sync has its reset pins on tie cells. A spare group beside it becomes a buffer of the
# configuration reset, a NAND with one input high and a NOR with one input low, which drives the stage's eight
# reset pins. The output stage keeps its ties, so the lanes see the clear at a clock edge.
set source_net [eco_net $block $::env(ECO_RESET_NET)]
set touched [list $source_net]
set stages $::env(ECO_STAGES)
set groups $::env(ECO_SPARE_GROUPS)
if {[llength $groups] != [llength $stages]} {
    error "ECO: give one spare group for each synchronizer stage"
}

global_route -start_incremental

foreach stage $stages group $groups {
    set nand [eco_inst $block spare_${group}_nand2_1]
    set nor [eco_inst $block spare_${group}_nor2_1]
    set high [eco_net $block spare_${group}_tiehi_0_net]
    set low [eco_net $block spare_${group}_tielo_0_net]
    $nand setDoNotTouch 0
    $nor setDoNotTouch 0

    # invert the reset into the NAND, then back through the NOR
    set inverted [odb::dbNet_create $block eco1_cfg_rst_b_$stage]
    set buffered [odb::dbNet_create $block eco1_cfg_rst_n_$stage]
    foreach {inst pin net} [list $nand A $source_net $nand B $high $nand Y $inverted $nor A $inverted $nor B $low \
        $nor Y $buffered] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend touched $inverted $buffered $high $low

    # move the stage's reset pins from their ties to the buffered reset
    set moved 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set flop [eco_inst $block "u_enable_sync.${stage}\\\[$bit\\\]\$_DFF_P_"]
        set iterm [$flop findITerm RESET_B]
        set tie [$iterm getNet]
        set driver ""
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[[$other getInst] getMaster] getName]
            }
        }
        if {$driver ne "sg13g2_tiehi"} {
            error "ECO: [$flop getName] has its reset on [$tie getName], driven by '$driver', not on a tie cell"
        }
        lappend touched $tie
        $iterm disconnect
        $iterm connect $buffered
        incr moved
    }
    $nand setDoNotTouch 1
    $nor setDoNotTouch 1
    puts "ECO: u_enable_sync.$stage: $moved reset pins on [$buffered getName], through spare group $group"
}

# reroute every net whose pins changed
set names {}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
}
puts "ECO: [llength $names] nets to route: [join [lsort $names] { }]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $results/maze.log -verbose 1 \
    -drc_report_iter_step 5
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

write_db $results/5_route.odb
write_sdc $results/5_route.sdc
puts "ECO: wrote $results/5_route.odb"

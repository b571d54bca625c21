# Configuration reset ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(ECO_START_DIR)
set results $::env(RESULTS_DIR)
read_db $start/5_route.odb
read_sdc $start/5_route.sdc
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

proc eco_flop {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# find both stages of the configuration reset synchronizer
set meta [eco_flop $block {u_cfg_reset_sync.meta$_DFF_*}]
set output [eco_flop $block {u_cfg_reset_sync.q$_DFF_*}]
set reset_net [[$meta findITerm RESET_B] getNet]
set tie_net [[$meta findITerm D] getNet]
if {[[$output findITerm RESET_B] getNet] ne $reset_net} {
    error "ECO: the two stages of u_cfg_reset_sync have their resets on different nets"
}
if {[driver_master $tie_net] ne "sg13g2_tiehi"} {
    error "ECO: the first stage's D is on [$tie_net getName], driven by '[driver_master $tie_net]', not by a tie cell"
}
if {[$tie_net getITermCount] != 2} {
    error "ECO: the tie net [$tie_net getName] has other loads than the first stage"
}
puts "ECO: [$meta getName] and [$output getName], reset on [$reset_net getName], D on [$tie_net getName]"

global_route -start_incremental

# The first stage takes the reset as data, and both stages move their reset pins to the freed tie cell, so the
# configuration words clear just after a clk edge. No cell is added or moved.
foreach {inst pin net} [list $meta D $reset_net $meta RESET_B $tie_net $output RESET_B $tie_net] {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
puts "ECO: [$meta getName]/D on [$reset_net getName]; RESET_B of both stages on [$tie_net getName]"

# reroute both nets
set touched [list $reset_net $tie_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] { }]"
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

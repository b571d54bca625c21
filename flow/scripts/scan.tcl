# Scan insertion by database edits

# Swap every flop for its scan twin, with the enable on the given port's net.
proc scan_swap {pairs enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $pairs $master]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $pairs $master]] ${name}__scan]
        $scan setLocation {*}[$inst getLocation]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "Scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Stitch the scan flops into chains by location: a serpentine over bands of rows, cut into equal parts.
proc scan_stitch {chains band in_port out_port no_end report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
    set count [llength $flops]
    if {$count < $chains} {
        utl::error FLW 921 "Only $count scan flops for $chains chains."
    }

    set out [open $report w]
    puts $out [format "%-6s %-8s %-10s %s" chain flops length_um "first / last"]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $flops $first $last]

        # Keep a synchronizer's first stage off the end of a chain.
        while {[string match $no_end [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }

        # join scan_in, each Q and scan_out
        set in_net [[$block findBTerm $in_port\[$chain\]] getNet]
        set previous $in_net
        set length 0
        set place {}
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [scan_q_net $block $inst]
            set here [$inst getLocation]
            if {$place ne ""} {
                set length [expr {$length + abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
            }
            set place $here
        }
        scan_drive_port $block $out_port\[$chain\] $previous [[lindex $members end] getLocation]
        puts $out [format "%-6d %-8d %-10.0f %s / %s" $chain [llength $members] [expr {$length / double($dbu)}] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
    close $out
    puts "Scan: $count flops stitched into $chains chains"
}

# Return the net on the flop's Q, making one where Q is unused.
proc scan_q_net {block inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]__scan_q]
        $q connect $net
    }
    return [$q getNet]
}

# Hand an output port from its tie cell to the chain's last flop, through a buffer of its own,
# so that the port never shares a net with the flop's other loads.
proc scan_drive_port {block port net place} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set iterms [$old getITerms]
        set tie [[lindex $iterms 0] getInst]
        if {[llength $iterms] == 1 && [string match *tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    set name scan_port_[string map {[ _ ] ""} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    # Name the net apart from the buffer, since Verilog and SPEF allow no net that shares an instance's name.
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $bterm connect $out
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    return $buffer
}

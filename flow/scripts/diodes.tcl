# Antenna diodes at the ports

# Put a diode beside the first cell on every input port's net.
proc port_diodes {master pin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set diode [$db findMaster $master]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode} {
                continue
            }
            set inst [odb::dbInst_create $block $diode port_diode_$count]
            [$inst findITerm $pin] connect $net
            $inst setLocation {*}[[$iterm getInst] getLocation]
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "Diodes: $count beside the first cells of the input ports"
    return $count
}

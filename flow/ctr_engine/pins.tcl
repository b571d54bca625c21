# ctr_engine pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# find the logic band between the macro rows
set macro_height 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            set macro_height [expr {max($macro_height, [$master getHeight])}]
        }
    }
}
set halo [expr {[lindex $::env(MACRO_PLACE_HALO) 1] * $dbu}]
set band_low [expr {([$core yMin] + $macro_height + $halo) / double($dbu)}]
set band_high [expr {([$core yMax] - $macro_height - $halo) / double($dbu)}]

# order the ports by interface, inputs ahead of outputs, bits upwards
proc port_key {bterm} {
    set name [$bterm getName]
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    list [expr {[$bterm getIoType] eq "INPUT" ? 0 : 1}] $name $bit
}
set ordered {}
set remaining [$block getBTerms]
foreach prefix $::env(ENGINE_PIN_ORDER) {
    set group {}
    set rest {}
    foreach bterm $remaining {
        if {[string match $prefix* [$bterm getName]] && [[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend group [list {*}[port_key $bterm] $bterm]
        } else {
            lappend rest $bterm
        }
    }
    set remaining $rest
    foreach entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $group]]] {
        lappend ordered [lindex $entry 3]
    }
}
foreach bterm $remaining {
    if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
        utl::error FLW 901 "Port [$bterm getName] fits no interface of ENGINE_PIN_ORDER."
    }
}

# spread the pins over the band, centred, on the shared horizontal track grid
set count [llength $ordered]
set track 0.42
set pitch [expr {min($::env(ENGINE_PIN_PITCH), ($band_high - $band_low) / ($count + 1))}]
set pitch [expr {floor($pitch / $track) * $track}]
if {$pitch < 2 * $track} {
    utl::error FLW 902 "The band of [format %.1f [expr {$band_high - $band_low}]] um holds no $count pins."
}
set start [expr {($band_low + $band_high - ($count - 1) * $pitch) / 2}]
set start [expr {round($start / $track) * $track}]
set x [expr {[$die xMin] / double($dbu)}]

# place them on Metal3 and Metal5 in turn
set index 0
foreach bterm $ordered {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    set y [expr {$start + $index * $pitch}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size {1.0 0.3} -force_to_die_boundary
    incr index
}
puts "Pins: $count on the west edge from [format %.2f $start] um at a pitch of [format %.2f $pitch] um"

# Die outline of a layout

# Write the die area's corners in um, one line of x y pairs, as the floorplan stored them.
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend corners [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]
}
if {[lrange $corners 0 1] eq [lrange $corners end-1 end]} {
    set corners [lrange $corners 0 end-2]
}
if {[llength $corners] < 8} {
    error "die_outline: the die area of $::env(OUTLINE_ODB) has fewer than four corners"
}
set out [open $::env(OUTLINE_FILE) w]
puts $out [join $corners]
close $out
puts "Outline: [expr {[llength $corners] / 2}] corners written to $::env(OUTLINE_FILE)"

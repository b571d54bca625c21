# ctr_engine supply grid

# connect the cells and the macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, a Metal4 and Metal5 mesh, and TopMetal1 straps, which are the engine's supply pins
# The mesh holds the drop under 0.5% of the supply, also under the corridor, which TopMetal1 leaves out.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 3.0 -pitch 25.2 -offset 10.0
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 3.0 -pitch 50.4 -offset 10.0

# Draw each pair of TopMetal1 straps on its own, flanking the corridor that the top routes through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap $::env(ENGINE_TM1_WIDTH)
set pitch $::env(ENGINE_TM1_PITCH)
set gap 4.0
set pair [expr {2 * $strap + $gap}]
lassign $::env(ENGINE_TM1_CORRIDOR) corridor_west corridor_east
# An offset is the centre line of a pair's first strap, and each pair keeps 2 um from the corridor.
set offsets {}
for {set offset [expr {$corridor_west - 2.0 - $pair + $strap / 2}]} {$offset >= $strap / 2} {set offset [expr {$offset - $pitch}]} {
    lappend offsets $offset
}
for {set offset [expr {$corridor_east + 2.0 + $strap / 2}]} {$offset - $strap / 2 + $pair <= $width} {set offset [expr {$offset + $pitch}]} {
    lappend offsets $offset
}
# The straps run to the die's edges, so that the top joins their ends across the channels and from its supply margins.
foreach offset $offsets {
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap -spacing $gap -pitch [expr {2 * $width}] \
        -offset $offset -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
puts "Supply grid: [llength $offsets] pairs of TopMetal1 straps, none from $corridor_west to $corridor_east um"

# Metal5 straps across the macros' upright Metal4 supply pins, joined up to TopMetal1
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

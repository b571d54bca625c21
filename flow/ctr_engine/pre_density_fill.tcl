# ctr_engine fill rules

# Write denser metal fill rules than the platform's, which leave Metal1 to Metal5 under the kit's
# least global density of 35%. Fill keeps 0.6 um to other fill (MFil.b) and 0.42 um to wires (MFil.c),
# so a strip of Metal1 fits between the rails of an empty row. Pieces run along each layer's direction.
# Metal2 also takes pieces up to 5 um square (MFil.a2), to lift its 800 um windows over the macros.
set layers {
    Metal1 8 {5.0 3.0 2.0} {2.0} 0.6 0.42
    Metal2 10 {5.0 3.0 2.0} {5.0 3.0 2.0} 0.6 0.42
    Metal3 30 {5.0 3.0 2.0} {2.0} 0.6 0.42
    Metal4 50 {2.0} {5.0 3.0 2.0} 0.6 0.42
    Metal5 67 {5.0 3.0 2.0} {2.0} 0.6 0.42
    TopMetal1 126 {10.0} {5.0} 3.0 4.9
}
set entries {}
foreach {name number width height fill_space wire_space} $layers {
    lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $name $number $name [join $width {, }] [join $height {, }] $fill_space $wire_space]
}
set rules $::env(OBJECTS_DIR)/fill.json
set out [open $rules w]
puts $out "{\"layers\": {[join $entries ",\n"]},\n\"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $out
set ::env(FILL_CONFIG) $rules

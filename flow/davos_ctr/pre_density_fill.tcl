# Top metal fill rules

# Write fill rules denser than the platform's, which leave the lower metals under the kit's least global density
# of 35%. Pieces keep 0.6 um to other fill (MFil.b) and 0.42 um to wires (MFil.c), and run along each layer's
# direction. TopMetal1 and TopMetal2 pieces are 5 to 10 um (TM1Fil.a1, TM2Fil.a1), 3 um apart, and keep 3.5 um
# from wires, 0.5 um more than TM1Fil.c and TM2Fil.c ask.
set layers {
    Metal1 8 {5.0 3.0 2.0} {2.0} 0.6 0.42
    Metal2 10 {2.0} {5.0 3.0 2.0} 0.6 0.42
    Metal3 30 {5.0 3.0 2.0} {2.0} 0.6 0.42
    Metal4 50 {2.0} {5.0 3.0 2.0} 0.6 0.42
    Metal5 67 {5.0 3.0 2.0} {2.0} 0.6 0.42
    TopMetal1 126 {5.0} {10.0} 3.0 3.5
    TopMetal2 134 {10.0} {5.0} 3.0 3.5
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

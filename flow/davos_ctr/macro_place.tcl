# Engine placement

set block [ord::get_db_block]
source [file join [file dirname [info script]] outline.tcl]

# find the engines by master, in instance order
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctr_engine"} {
    lappend engines [$inst getName]
  }
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != 4} {
  error "macro_place.tcl: found [llength $engines] engines, not 4"
}

# Engines 0 and 1 are mirrored, so that their west-edge pins face the strip on the notch side.
# Engines 2 and 3 keep their pins on the west, facing the elbow and the channel between them.
foreach name $engines index {0 1 2 3} orientation {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $engine_x($index) $engine_y($index)] -orientation $orientation -exact
  puts "macro_place.tcl: $name at $engine_x($index) $engine_y($index) $orientation"
}

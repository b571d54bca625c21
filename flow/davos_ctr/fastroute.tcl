# Top global routing layers

source [file join $::env(TOP_FLOW_DIR) outline.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave the strip and the channels most of their tracks, since they carry the engines' nets past few cells.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 0.0

# Keep Metal2 and Metal3 loose where the logic sits, since crowding them slows detailed routing on this kit.
set logic [list $margin_x $margin_y $engine_x(2) [expr {$notch_y - $margin_y}]]
set_global_routing_region_adjustment $logic -layer Metal2 -adjustment 0.6
set_global_routing_region_adjustment $logic -layer Metal3 -adjustment 0.45

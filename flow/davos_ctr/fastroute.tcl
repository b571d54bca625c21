# Top global routing layers

source [file join $::env(TOP_FLOW_DIR) outline.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave the strip and the channels all their vertical tracks, since they carry the engines' nets past few cells. The
# west strip carries every net of engine 0 north past the pins of engine 0, and with 0.2 on Metal2 and 0.05 on
# Metal4 it alone overflowed by 236 tracks, and by 14 with 0.05 on Metal2 (run record T6). A region adjustment
# cannot give the tracks back there, since it only cuts further.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 0.0

# Keep Metal2 and Metal3 loose where the logic sits, since crowding them slows detailed routing on this kit.
set logic [list $margin_x $elbow_bottom $engine_x(2) [expr {$notch_y - $margin_y}]]
set_global_routing_region_adjustment $logic -layer Metal2 -adjustment 0.6
set_global_routing_region_adjustment $logic -layer Metal3 -adjustment 0.45


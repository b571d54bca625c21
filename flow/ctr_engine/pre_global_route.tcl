# ctr_engine diodes and routing layers

source $::env(FASTROUTE_TCL)
source $::env(ENGINE_FLOW_SCRIPTS)/diodes.tcl

# add a diode at every input and place it
port_diodes sg13g2_antennanp A
set_dont_touch [get_cells port_diode_*]
detailed_placement
global_connect

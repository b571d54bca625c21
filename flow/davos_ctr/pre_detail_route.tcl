# Top decap

source $::env(TOP_FLOW_SCRIPTS)/decap.tcl

# add decap ahead of detailed routing, where the kit's rule M1.b stays clean
insert_decap_share $::env(TOP_DECAP_SHARE) 0.05 {sg13g2_decap_8 sg13g2_decap_4} $::env(REPORTS_DIR)/decap.txt
global_connect

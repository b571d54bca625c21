# Top repair after global route

# The engines' clock pins padded again on the global routes (clock_balance.tcl).
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
top_clock_balance global_routing

# Timing repair at global route can leave a driver over its capacitance limit, which only the
# extracted layout shows (max_cap9802, a buf_2 on a 630 um net to an engine pin, 633 fF of 600).
# Repair the electrical rules once more, then route the changed nets and write the guides again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# buffer any input port that repair left bare
source $::env(TOP_FLOW_SCRIPTS)/pin_buffers.tcl
buffer_bare_inputs sg13g2_buf_4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

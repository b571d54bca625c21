# Top clock trim on the routed design

# The engines' clock pins trimmed on the routed design's extraction (clock_balance.tcl): delay buffers added or
# removed at a pin that is off by more than TOP_CLOCK_TOLERANCE, and the touched nets routed again with the step's
# own arguments. The stage stops with an error if a target of make davos_ctr-clock is missed at either corner.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
top_clock_balance extracted $::all_args
top_clock_verify extracted

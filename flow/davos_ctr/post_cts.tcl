# Top repair after the clock tree

# Read the constraints again, so that the port budgets follow the tree, then repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ctr_engine repair after the clock tree

# Read the constraints again, so the port budgets follow the tree, then repair.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

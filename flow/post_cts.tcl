# TIMING REPAIR AFTER THE TREE
# The port budgets count from the tree's mean arrival, so the constraints
# are read again now that it exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

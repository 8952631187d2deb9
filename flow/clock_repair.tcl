# PORT BUDGETS ON THE BUILT TREE
# The mode file is read again with the tree built, so that every port delay
# counts from the mean clock arrival at the port registers. Timing repair,
# skipped inside the clock step for that reason, runs here.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

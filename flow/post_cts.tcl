# PORT BUDGETS ON THE TREE
# Port delays count from the mean clock arrival, which exists only now, so the constraints are
# read again before the timing repair that the clock tree step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# PORT BUDGETS ON THE TREE
# Port delays count from the mean clock arrival, which exists only now, so the constraints are
# read again before the timing repair that the clock tree step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# SCAN MODE NETS
# Case analysis holds scan_mode at 0, so the wires of the nets it drives are not even estimated
# and repair sees no slew on them, while sign-off checks them. They are estimated and repaired
# here with it free, and it is held again before the timing repair. The clock gates' test
# enables span the result queue, and their routed slew came to 1.44 times this estimate, so this
# repair keeps 35% of each limit in hand.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin 35
set_case_analysis 0 [get_ports scan_mode]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

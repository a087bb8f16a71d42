# TREE BEFORE REPAIR
# Kept so that the slack that repair starts from can be read and traced to its paths.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# PORT BUDGETS ON THE TREE
# As revision A: port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# SCAN MODE NETS
# As revision A: case analysis holds scan_mode at 0, so its nets are repaired with it free.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# SLACK FOR AREA AND POWER
# Kept in the database, so that the later repairs spend slack beyond their target too.
set_opt_config -spend_slack 1

# SETUP ON FORECAST WIRES
# Estimates from the kit's maximum extraction rules read setup within 0.05 ns of sign-off's on
# the mean endpoint of revision A, where the fitted wire values read it 0.15 ns too well near the
# worst endpoints and global routes 0.14 ns too badly.
set_extraction_rules_file $::env(SETUP_RC_RULES)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose

# HOLD ON FITTED WIRES
# One rules file serves every corner of a session, and the maximum rules read hold at ff up to
# 0.39 ns too well, so hold goes by the fitted minimum values, as in revision A.
set_estimate_model openroad
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
set_estimate_model forecast

detailed_placement
check_placement -verbose

# REPAIR ON GLOBAL ROUTES
# The flow's own repair here is skipped, so that setup is repaired on forecast wires and hold on
# the fitted ones, as after the tree.
global_route -start_incremental

set_extraction_rules_file $::env(SETUP_RC_RULES)
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

set_estimate_model openroad
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_estimate_model forecast

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
write_guides $::env(RESULTS_DIR)/route.guide

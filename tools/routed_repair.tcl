# PORT BUDGETS ON EXTRACTED WIRES
# The constraints are read again on extracted wires, so that the port delays count from the
# mean clock arrival that sign-off measures. With the global routes' arrival, a result_ready
# path read 0.067 ns better here than in sign-off.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(SETUP_RC_RULES)
read_sdc $::env(CONSTRAINTS_SDC)

# SETUP REPAIR ON EXTRACTED WIRES
# The routed design is extracted with the kit's maximum rules, which sign-off uses at ss, and
# setup is repaired to the margin and no further. Hold was repaired on global routes at both
# corners and is left alone here, since one rules file serves every corner in this step.
# ROUTED_REPAIR_ARGS adds options: none for revision A, and -recover for nozzle_monitor_lp, which
# gives slack well above the margin back for area.
repair_routed_timing -skip_hold {*}$::env(ROUTED_REPAIR_ARGS) \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(SETUP_RC_RULES)]

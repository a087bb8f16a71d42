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

# SHIFT MODE
# A design that names the shift mode's constraints in ROUTED_SHIFT_SDC repairs them too. Shift
# times the core reset input through the synchronizers' scan bypass to the resets and to
# desc_ready, paths that the flow's constraints leave out, and nozzle_monitor_lp's recovery
# leaves their repeaters small. The mode is read over the flow's constraints, repaired without
# recovery, and the flow's constraints are read back.
if { [info exists ::env(ROUTED_SHIFT_SDC)] && $::env(ROUTED_SHIFT_SDC) ne "" } {
  read_sdc $::env(ROUTED_SHIFT_SDC)
  repair_routed_timing -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(SETUP_RC_RULES)]
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(CONSTRAINTS_SDC)
}

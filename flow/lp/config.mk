# THE RECOVERED IMPLEMENTATION
# Revision A's function and floorplan, with the flow settings of the recovery plan
# (doc/recovery.rst). Everything not set here is revision A's.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# FLOORPLAN
# Revision A's hook, then the test pins of any clock gates that synthesis inferred
# (LP_CLOCK_GATE in flow/lp.mk).
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/lp/post_floorplan.tcl

# PLACE
# Timing-driven placement weights nets by slack but keeps none of the buffers and sizes that
# it tries while the cells are still spread out (keep_resize_below_overflow 0).
export GPL_KEEP_OVERFLOW = 0

# TIES
# Every stage that legalizes cells keeps a site free beside each tie (flow/lp/tie_padding.tcl).
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lp/tie_padding.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/lp/tie_padding.tcl

# CLOCK TREE
# The tree is revision A's, with the ties padded. Repair after it: setup on wires forecast from
# the extraction rules, hold as revision A.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lp/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/tools/post_cts_repair.tcl

# GLOBAL ROUTE
# Revision A's clock net lengths, with the tree's non-default rules taken off first.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lp/pre_global_route.tcl
export CLOCK_LENGTHS_TCL = $(PROJECT_DIR)/tools/clock_lengths.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route_repair.tcl

# DETAILED ROUTE
# As revision A, but slack well above the margin is given back for area, and the shift mode's
# paths from the core reset input are repaired after it.
export ROUTED_REPAIR_ARGS = -recover
export ROUTED_SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

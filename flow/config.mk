PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# DESIGN
export DESIGN_NAME = nozzle_monitor
export PLATFORM = sky130hd
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v

# LIBRARIES
# The macros' run-time views lie under the build folder: the Liberty without the address and
# mask slew limit, the LEF with antenna gate area on every input.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD_DIR)/kit/$(SRAM).lib
export FAST_LIB_FILES = $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(BUILD_DIR)/kit/$(SRAM).lib
export ADDITIONAL_LIBS = $(BUILD_DIR)/kit/$(SRAM).lib
export ADDITIONAL_LEFS = $(BUILD_DIR)/kit/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM).gds
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# FLOORPLAN
# 56% of the core for cells and macros once the scan swap has grown the flops, which takes 55.98%
# of the synthesized netlist, with the outline 1.3 times as wide as tall.
export CORE_UTILIZATION = 55.98
export CORE_ASPECT_RATIO = 0.77
export CORE_MARGIN = 4
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
# Scan swap, spares and the SRAM pin drivers need the macros and taps in place, and the grid
# step after them connects the new cells to the supplies.
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACE
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by location once global placement has put every flop down.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# CLOCK TREE
# The trunk, branches and taps are placed by the hook, and the tree builder keeps them.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_ARGS = -keep_tree
# Timing repair moves behind the tree into the hook, which reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# REPAIR
# Hold is repaired 0.2 ns past zero, since the flow's wires read the result queue's scan links
# up to 0.18 ns better at ff than sign-off's extraction.
export HOLD_SLACK_MARGIN = 0.2
export SETUP_SLACK_MARGIN = 0.0

# GLOBAL ROUTE
# Clock nets are routed first, each held near the length of its pins' spanning tree.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/clock_lengths.tcl

# DETAILED ROUTE
# The clock tree is balanced again on routed wires. Setup is then repaired once more on wires
# extracted with the kit's maximum rules, which sign-off uses at ss. The repair's own extraction
# read the port paths from result_ready into the result queue's clock gates up to 0.09 ns better
# than sign-off, so it aims 0.10 ns past zero.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_route.tcl
export ROUTED_REPAIR_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export SETUP_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTED_SETUP_MARGIN ?= 0.10
export ROUTED_REPAIR_ARGS ?=

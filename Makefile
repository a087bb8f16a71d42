SHELL = /bin/bash

DESIGN = nozzle_monitor
LANES = 2
DESIGN_JSON ?= design.json
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SIGNOFF_HOME = /opt/signoff

BUILD = $(CURDIR)/build/flow
KIT = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
RESULTS = $(BUILD)/results/sky130hd/$(DESIGN)/$(FLOW_VARIANT)
PLACED_DEF = $(RESULTS)/3_place.def
REPORTS = $(BUILD)/reports/sky130hd/$(DESIGN)/$(FLOW_VARIANT)
NUM_CORES ?= 8

include tools/tools.mk

# KIT VIEWS
CELL_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_CELL_LIB = $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB = $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LIB = $(KIT)/$(SRAM).lib
SRAM_LEF = $(KIT)/$(SRAM).lef
FLOW_SDC = constraints/flow.sdc
SYNTH_DONT_USE = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*

.PHONY: all kit synth floorplan place early clean

all: place

kit: $(SRAM_LIB) $(SRAM_LEF)

# The kit's 40 ps limit on addr0, addr1 and wmask0 stops slew repair at ss; the SDC sets the limit.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The macro LEF has no antenna values, so the router would leave long nets into it unrepaired.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN_JSON) $(wildcard constraints/*.sdc) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# The flow starts from the synthesized netlist, so its own synthesis outputs are given as made
# (-o). Make then never rebuilds on their account, so a new netlist or SDC removes the flow's
# first database itself, and every later stage follows from that.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD) BUILD_DIR=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

$(RESULTS)/1_2_yosys.sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF)
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place
	ODB=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF) $(LAYOUT_SCRIPT) flow/write_def.tcl
	ODB=$(RESULTS)/3_place.odb MODE_SDC=constraints/func.sdc PARASITICS=flow/parasitics.tcl \
		SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIB)" FAST_LIBS="$(FAST_CELL_LIB) $(SRAM_LIB)" \
		$(LAYOUT_SCRIPT) flow/report_placed.tcl > $(REPORTS)/placed_timing.rpt

# SIGN-OFF
early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)

SHELL = /bin/bash

# A recipe that fails after writing its target, such as a check on a written layout, must not
# leave the target looking up to date.
.DELETE_ON_ERROR:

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

.PHONY: reva-checks all kit synth floorplan place early power-sources stage-slack tree-slack clean check-floorplan check-floorplan-bad bench-lanes1 picture ci-function cts grt route finish clock-report clock-report-routed clock-report-routed-bad clock-report-bad ci-routed reset-check reset-check-bad signoff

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

# A design whose synthesis settings differ from revision A's names the file that holds them.
SYNTH_SETTINGS ?=

# Synthesis is redone when its inputs' content changes, not their dates: the stamp holds their
# hashes and is written again only when they differ, and make then finds it no newer than the
# netlist.
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(wildcard constraints/*.sdc) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF) \
	$(SYNTH_SETTINGS)
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

.PHONY: FORCE
$(SYNTH_STAMP): $(SYNTH_INPUTS) FORCE
	mkdir -p $(@D)
	sha256sum $(SYNTH_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# The flow starts from the synthesized netlist, so its own synthesis outputs are given as made
# (-o). Make then never rebuilds on their account, so a new netlist or SDC removes the flow's
# first database itself, and every later stage follows from that. A synthesis or SDC that
# comes out the same, byte for byte, leaves the layout as it is.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD) BUILD_DIR=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; }

$(RESULTS)/1_2_yosys.sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	cmp -s $(FLOW_SDC) $@ || { cp $(FLOW_SDC) $@ && rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; }

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF)
	$(FLOW) floorplan

# Timing scripts on a saved database read the mission constraints at both corners.
TIMING_SCRIPT = MODE_SDC=constraints/func.sdc PARASITICS=flow/parasitics.tcl \
	SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIB)" FAST_LIBS="$(FAST_CELL_LIB) $(SRAM_LIB)" $(LAYOUT_SCRIPT)

place: floorplan
	$(FLOW) place
	ODB=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF) $(LAYOUT_SCRIPT) flow/write_def.tcl
	ODB=$(RESULTS)/3_place.odb $(TIMING_SCRIPT) flow/report_placed.tcl > $(REPORTS)/placed_timing.rpt

# FLOORPLAN AND SCAN TARGETS
check-floorplan: place
	FLOW_CONFIG=$(FLOW_CONFIG) ODB=$(RESULTS)/3_place.odb $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

# The committed bad floorplan must fail the check.
check-floorplan-bad: kit
	! FLOW_CONFIG=$(FLOW_CONFIG) DEF=tests/cases/floorplan_bad.def LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

# SCAN SHIFT
# The netlist is written from the placed layout, and each chain's length is traced there.
SCAN_DIR = $(BUILD)/scan_shift
SCAN_LAYOUT ?= $(RESULTS)/3_place.odb
SCAN_NETLIST = $(SCAN_DIR)/$(DESIGN).v
SCAN_LENGTHS = $(SCAN_DIR)/chain_lengths.args
SCAN_SOURCES = $(CELL_KIT)/verilog/primitives.v $(CELL_KIT)/verilog/sky130_fd_sc_hd.v \
	sim/$(SRAM).sv tests/scan_shift_tb.sv

.PHONY: scan_shift scan_shift_cut equivalence-placed

$(SCAN_LENGTHS): $(SCAN_LAYOUT) scripts/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	ODB=$(SCAN_LAYOUT) NETLIST=$(SCAN_NETLIST) CHAINS=$@ $(LAYOUT_SCRIPT) scripts/scan_chains.tcl

scan_shift: $(SCAN_LENGTHS)
	$(call gate_simulation,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_NETLIST),$$(cat $<)) \
		> $(SCAN_DIR)/shift.log 2>&1; status=$$?; grep -v warning $(SCAN_DIR)/shift.log; test $$status -eq 0
	grep -q '^Scan shift PASSED' $(SCAN_DIR)/shift.log

# The first scan input of a copy of the netlist is tied low, and the shift must then fail.
scan_shift_cut: $(SCAN_LENGTHS)
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(SCAN_NETLIST) > $(SCAN_DIR)/$(DESIGN)_cut.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/$(DESIGN)_cut.v
	! $(call gate_simulation,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_DIR)/$(DESIGN)_cut.v,$$(cat $<)) \
		> $(SCAN_DIR)/shift_cut.log 2>&1
	grep '^Chain\|^FATAL' $(SCAN_DIR)/shift_cut.log
	grep -q 'Scan shift FAILED' $(SCAN_DIR)/shift_cut.log

# The netlist written from the placed layout holds the scan chains.
equivalence-placed: $(SCAN_LENGTHS)
	$(MAKE) equivalence EQ_NETLIST=$(SCAN_NETLIST)

# CLOCK TREE AND ROUTING
cts: place
	$(FLOW) cts

# Global routing with its repairs, where ideas are judged before detailed routing.
grt: cts
	$(FLOW) grt

route: cts
	$(FLOW) route

FINAL_DEF = $(RESULTS)/6_final.def

finish: route
	$(FLOW) finish
	ODB=$(RESULTS)/6_final.odb DEF=$(FINAL_DEF) $(LAYOUT_SCRIPT) flow/write_def.tcl

# Slack by stage group on the routed layout, with sign-off's extracted parasitics.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

stage-slack:
	ODB=$(RESULTS)/6_final.odb SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
		FAST_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef $(TIMING_SCRIPT) flow/report_placed.tcl \
		> $(REPORTS)/routed_timing.rpt

# Slack by stage group on the tree before timing repair, where a hook kept that database.
tree-slack:
	ODB=$(RESULTS)/4_1_cts_tree.odb CLOCK_TREE=1 $(TIMING_SCRIPT) flow/report_placed.tcl \
		> $(REPORTS)/tree_timing.rpt

CTS_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_REPORT = $(TIMING_SCRIPT) scripts/clock_report.tcl
# The report on a database: its settings (ODB and, on a routed one, SPEF) and the report file.
run_clock_report = mkdir -p $(CLOCK_DIR); $(1) $(CLOCK_REPORT) > $(CLOCK_DIR)/$(2) 2>&1; \
	status=$$?; grep -v '^\[INFO' $(CLOCK_DIR)/$(2); test $$status -eq 0

clock-report: kit
	$(call run_clock_report,ODB=$(CTS_ODB),clock.rpt)

# The same limits on the routed layout with sign-off's parasitics at ss.
ROUTED_SPEF = $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef

clock-report-routed: kit
	$(call run_clock_report,ODB=$(RESULTS)/6_final.odb SPEF=$(ROUTED_SPEF),clock_routed.rpt)

# A copy of sign-off's parasitics without the first clock tree net must fail the annotation check.
clock-report-routed-bad: kit
	mkdir -p $(CLOCK_DIR)
	awk 'FNR == NR { if (index_ == "" && $$2 ~ /^clknet_/) index_ = $$1; next } \
		$$1 == "*D_NET" && $$2 == index_ { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
		$(ROUTED_SPEF) $(ROUTED_SPEF) > $(CLOCK_DIR)/missing_clock_net.spef
	! cmp -s $(ROUTED_SPEF) $(CLOCK_DIR)/missing_clock_net.spef
	! ODB=$(RESULTS)/6_final.odb SPEF=$(CLOCK_DIR)/missing_clock_net.spef $(CLOCK_REPORT) \
		> $(CLOCK_DIR)/missing_clock_net.rpt 2>&1
	grep '^PASS\|^FAIL\|not annotated' $(CLOCK_DIR)/missing_clock_net.rpt
	grep -q '^FAIL parasitics' $(CLOCK_DIR)/missing_clock_net.rpt

# A copy with one branch's taps hung on the trunk must fail the skew limit.
clock-report-bad: kit
	mkdir -p $(CLOCK_DIR)
	ODB=$(CTS_ODB) BAD_ODB=$(CLOCK_DIR)/skipped_branch.odb $(LAYOUT_SCRIPT) tests/cases/clock_skipped_branch.tcl
	! ODB=$(CLOCK_DIR)/skipped_branch.odb $(CLOCK_REPORT) > $(CLOCK_DIR)/skipped_branch.rpt 2>&1
	grep '^PASS\|^FAIL' $(CLOCK_DIR)/skipped_branch.rpt
	grep -q '^FAIL skew' $(CLOCK_DIR)/skipped_branch.rpt

# ONE-LANE BENCH
# Sign-off's bench may not set parameters, so the one-lane build runs here.
LANES1_DIR = $(CURDIR)/build/lanes1
LANES1_SOURCES = $(RTL_FILES) sim/$(SRAM).sv sim/sky130_fd_sc_hd__sdlclkp_4.sv \
	model/nozzle_arithmetic.sv model/nozzle_monitor_model.sv tb/nozzle_monitor_lanes1_tb.sv

bench-lanes1:
	mkdir -p $(LANES1_DIR)
	$(SIMULATOR) --top nozzle_monitor_lanes1_tb $(LANES1_SOURCES) > $(LANES1_DIR)/run.log 2>&1; \
		status=$$?; tail -3 $(LANES1_DIR)/run.log; test $$status -eq 0
	test "$$(tail -1 $(LANES1_DIR)/run.log)" = "BENCH PASS"

# RESET CHECK
# Four-state simulation: no control output may be unknown once both resets have acted.
RESET_DIR = $(CURDIR)/build/reset_check
RESET_SOURCES = $(RTL_FILES) sim/$(SRAM).sv sim/sky130_fd_sc_hd__sdlclkp_4.sv tests/reset_unknown_tb.sv

reset-check:
	mkdir -p $(RESET_DIR)
	$(SIMULATOR) --top reset_unknown_tb $(RESET_SOURCES) > $(RESET_DIR)/run.log 2>&1; \
		status=$$?; grep -v warning $(RESET_DIR)/run.log | tail -3; test $$status -eq 0
	grep -q '^Reset check PASSED' $(RESET_DIR)/run.log

# Without the core reset the same check must fail.
reset-check-bad:
	mkdir -p $(RESET_DIR)
	! $(SIMULATOR) --top reset_unknown_tb $(RESET_SOURCES) +skip_core_reset > $(RESET_DIR)/bad.log 2>&1
	grep -q 'Reset check FAILED' $(RESET_DIR)/bad.log

# LAYOUT PICTURE
# doc/layout.png is made here from the routed layout; the view skips cells at small sizes, so it
# is drawn large and reduced.
PICTURE ?= doc/layout.png

picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) DEF=$(FINAL_DEF) \
		IMAGE=$(BUILD)/layout.png WIDTH=1400 openroad -gui -exit scripts/layout_picture.tcl < /dev/null > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/layout.png -resize 640x -colors 64 $(PICTURE)

# STATIC DROP FEEDS
# The chip's met5 straps reach the block at its outline, so the drop is fed at the strap ends there.
POWER_SOURCES = signoff/$(DESIGN).sources.toml

power-sources: finish
	ODB=$(RESULTS)/6_final.odb SOURCES=$(POWER_SOURCES) $(LAYOUT_SCRIPT) scripts/power_sources.tcl

# SIGN-OFF
early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Placement, macros, supplies, router violations, opens, antennas and slack of the routed design.
# It took 25 of CI's 47 minutes at 8 jobs, its routing check about 14 of them (runs/r24), so it
# takes 12.
ci-routed:
	signoff run signoff/$(DESIGN).toml --only placement,macros,grid,routing,antenna,parasitics,slack,electrical,clocks --out build/signoff/routed -j 12

# Every revision from a clean checkout, the whole sign-off run on each, their views and the
# project's own checks. Revisions B and A1 are made from revision A's routed database and
# sign-off's extraction of it, so revision A is judged first. Each revision's steps run even
# where another revision's fail, and the target fails while any revision is open.
SIGNOFF_REVISIONS = reva revb reva1 lp
# A release run gives SIGNOFF_FLAGS=--release, so that the layouts rebuilt here are judged by the
# release bars at once.
SIGNOFF_FLAGS ?=

.PHONY: $(SIGNOFF_REVISIONS:%=signoff-%)

signoff: power-sources
	status=0; rm -f build/signoff_revisions.txt; \
	for revision in $(SIGNOFF_REVISIONS); do \
		$(MAKE) --no-print-directory signoff-$$revision && result=passed || { result=open; status=1; }; \
		echo "signoff-$$revision: $$result" | tee -a build/signoff_revisions.txt; \
	done; \
	exit $$status

# A revision's layout, its whole sign-off, its own checks and its views, each step run before
# make reports a failure. The arguments are the layout's target, the revision's name and its
# checks' target.
define revision_signoff
	status=0; \
	$(MAKE) --no-print-directory $(1) || status=1; \
	signoff run signoff/$(2).toml --out build/signoff/$(2) -j 10 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory $(3) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_DESIGN=$(2) || status=1; \
	exit $$status
endef

run_steps = status=0; for step in $(1); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

signoff-reva:
	$(call revision_signoff,finish,$(DESIGN),reva-checks)

reva-checks:
	$(call run_steps,check-floorplan scan_shift clock-report reset-check bench-lanes1)

signoff-revb:
	$(call revision_signoff,revb-finish,$(DESIGN)_revb,revb-checks)

signoff-reva1:
	$(call revision_signoff,reva1-finish,$(DESIGN)_reva1,reva1-checks)

signoff-lp:
	$(call revision_signoff,lp-finish,$(DESIGN)_lp,lp-checks)

# The function checks need only the sources.
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 6

include eco/revision.mk
include eco/revb.mk
include eco/reva1.mk
include flow/lp.mk
include flow/views.mk

clean:
	rm -rf $(BUILD)


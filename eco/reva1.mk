# REVISION A1 SOURCES
REVA1 ?= $(CURDIR)/build/reva1
REVA1_SOURCES = $(REVA1)/src
REVA1_PATCHES = eco/reva1_rtl.patch eco/reva1_model.patch eco/reva1_bench.patch
REVA1_DESIGN_JSON = $(REVA1)/design.json
REVA1_STAMP = $(REVA1_SOURCES)/.patched

.PHONY: reva1-sources reva1-patches reva1-synth reva1-bench reva1-bench-one reva1-eco reva1-placement reva1-scan-shift reva1-judge reva1-route reva1-finish

reva1-sources: $(REVA1_STAMP) $(REVA1_DESIGN_JSON)

$(REVA1_STAMP): $(REVA1_PATCHES) $(shell find $(PATCHED_DIRS) -type f)
	$(call apply_patches,$(REVA1_SOURCES),$(REVA1_PATCHES))

$(REVA1_DESIGN_JSON): $(DESIGN_JSON) $(REVA1_STAMP) eco/reva1.mk eco/revision.mk
	$(call revision_design,$(REVA1_SOURCES),$@,+test=lost)

reva1-patches:
	$(call write_patches,$(REVA1_SOURCES),rtl:reva1_rtl model:reva1_model tb:reva1_bench)

# SYNTHESIS
REVA1_BUILD = $(REVA1)/flow

reva1-synth: reva1-sources
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(REVA1_DESIGN_JSON) BUILD=$(REVA1_BUILD)

# BENCH
REVA1_BENCH_DIR = $(REVA1)/bench
REVA1_BENCH_SOURCES = $(call bench_sources,$(REVA1_DESIGN_JSON))

reva1-bench: reva1-sources
	$(call run_bench,$(REVA1_DESIGN_JSON),$(REVA1_BENCH_DIR))

# One run of the list, for work on the bench: make reva1-bench-one REVA1_RUN="+test=lost".
reva1-bench-one: reva1-sources
	mkdir -p $(REVA1_BENCH_DIR)
	$(SIMULATOR) --top $$(jq -r .bench.top $(REVA1_DESIGN_JSON)) $(REVA1_BENCH_SOURCES) $(REVA1_RUN) \
		> $(REVA1_BENCH_DIR)/one.log 2>&1; status=$$?; tail -3 $(REVA1_BENCH_DIR)/one.log; test $$status -eq 0
	test "$$(tail -1 $(REVA1_BENCH_DIR)/one.log)" = "BENCH PASS"

# ECO
# Only the metal layers change: the spares that the floorplan placed are connected in place, and
# every cell of revision A keeps its master and its place. The finder names the nets of revision
# A's netlist that carry the decode the flag needs.
REVA1_VARIANT = reva1
REVA1_RESULTS = $(REVA1_BUILD)/results/sky130hd/$(DESIGN)/$(REVA1_VARIANT)
REVA1_ECO = $(REVA1)/eco
REVA_NETLIST ?= $(RESULTS)/6_final.v

$(REVA1_ECO)/nets.tcl: $(REVA_ODB) eco/reva1_nets.py
	mkdir -p $(REVA1_ECO)
	python3 eco/reva1_nets.py --netlist $(REVA_NETLIST) --liberty $(SLOW_CELL_LIB) --output $@ > $(REVA1_ECO)/nets.log; \
		status=$$?; cut -c1-160 $(REVA1_ECO)/nets.log; test $$status -eq 0

reva1-eco: $(REVA1_ECO)/reva1_patched.def

$(REVA1_ECO)/reva1_patched.def: $(REVA1_ECO)/nets.tcl $(REVA_ODB) eco/reva1_eco.tcl eco/revb_place.tcl eco/revb_spef.py $(SRAM_LIB) $(SRAM_LEF)
	ODB=$(REVA_ODB) ECO_RESULTS=$(REVA1_ECO) ECO_NETS=$< \
		SPEF_SLOW=$(REVA_PARASITICS)/ss_100C_1v60.spef SPEF_FAST=$(REVA_PARASITICS)/ff_n40C_1v95.spef \
		$(TIMING_SCRIPT) eco/reva1_eco.tcl > $(REVA1_ECO)/eco.log 2>&1; \
		status=$$?; grep '^Net for\|^Chain\|^Identity\|^Worst\|^Spares\|^Changed net' $(REVA1_ECO)/eco.log; test $$status -eq 0

# The frozen check looks past the spares and cells that its except names, so the placement of
# every macro and cell of revision A is compared with the ECO's layout, fill and decap aside.
reva1-placement:
	python3 eco/compare_placement.py $(FINAL_DEF) $(REVA1_ECO)/reva1_patched.def

# The scan shift runs through the chain that the flag joins, on the ECO's connected layout.
reva1-scan-shift: $(REVA1_ECO)/reva1_patched.def
	$(MAKE) --no-print-directory scan_shift BUILD=$(REVA1_BUILD) SCAN_LAYOUT=$(REVA1_ECO)/reva1_patched.odb

# The changed nets are routed only from a change that meets timing and the electrical limits in
# the ECO's own timing, since detailed routing can only lengthen them.
REVA1_VERDICT = $(REVA1_ECO)/verdict.txt

reva1-judge: $(REVA1_ECO)/reva1_patched.def
	cat $(REVA1_VERDICT)
	awk '$$1 ~ /_slack_/ && $$2 < 0 || $$1 ~ /_loss_|^added_/ && $$2 > 0 { bad = 1 } END { exit bad }' $(REVA1_VERDICT)

reva1-route: $(REVA1_ECO)/reva1_spliced.def

$(REVA1_ECO)/reva1_routed.def: $(REVA1_ECO)/reva1_patched.def eco/revb_route.tcl $(ECO_ROUTE_HOOK)
	$(MAKE) --no-print-directory reva1-judge
	$(call route_changed_nets,$(REVA1_ECO),$<,$@,1)

$(REVA1_ECO)/reva1_spliced.def: $(REVA1_ECO)/reva1_routed.def eco/revb_splice.py
	$(call splice_routed_nets,$(REVA1_ECO),$(REVA1_ECO)/reva1_patched.def,$<,$@)

# No fill is placed, since no cell moved, and the spliced wiring is checked whole.
REVA1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REVA1_BUILD) BUILD_DIR=$(REVA1_BUILD) FLOW_VARIANT=$(REVA1_VARIANT) \
	NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS)

$(REVA1_RESULTS)/6_1_fill.odb: $(REVA1_ECO)/reva1_spliced.def eco/reva1_finish.tcl eco/revb_place.tcl $(REVA_SDC)
	mkdir -p $(@D)
	$(REVB_LEFS) SPLICED_DEF=$< ECO_RESULTS=$(REVA1_ECO) FILL_ODB=$@ \
		$(LAYOUT_SCRIPT) eco/reva1_finish.tcl > $(REVA1_ECO)/finish.log 2>&1; \
		status=$$?; grep 'DRT-9912\|ANT-0002' $(REVA1_ECO)/finish.log; test $$status -eq 0
	test ! -s $(REVA1_ECO)/spliced_drc.rpt
	cp $(REVA_SDC) $(REVA1_RESULTS)/6_1_fill.sdc

reva1-finish: $(REVA1_RESULTS)/6_1_fill.odb reva1-synth
	$(REVA1_FLOW) do-6_report do-gds

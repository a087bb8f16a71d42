# REVISION A1 SOURCES
REVA1 ?= $(CURDIR)/build/reva1
REVA1_SOURCES = $(REVA1)/src
REVA1_PATCHES = eco/reva1_rtl.patch eco/reva1_model.patch eco/reva1_bench.patch
REVA1_DESIGN_JSON = $(REVA1)/design.json
REVA1_STAMP = $(REVA1_SOURCES)/.patched

.PHONY: reva1-picture reva1-checks reva1-clock-report reva1-pool reva1-pool-signoff reva1-sources reva1-patches reva1-synth reva1-bench reva1-bench-one reva1-eco reva1-placement reva1-scan-shift reva1-judge reva1-route reva1-finish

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

# DECODE NETS
# The finder names the nets of revision A's netlist that carry the decode the flag needs. The pool
# stage places the register group by them, and the metal-layer stage connects them.
REVA_NETLIST ?= $(RESULTS)/6_final.v
REVA1_NETS = $(REVA1)/nets.tcl

$(REVA1_NETS): $(REVA_ODB) eco/reva1_nets.py
	mkdir -p $(@D)
	python3 eco/reva1_nets.py --netlist $(REVA_NETLIST) --liberty $(SLOW_CELL_LIB) --output $@ > $(REVA1)/nets.log; \
		status=$$?; cut -c1-160 $(REVA1)/nets.log; test $$status -eq 0

# SPARE POOL
# New base layers: a pool of spares beside the logic it serves and on a grid, added to revision
# A's routed layout with no cell of it moved, and its tie nets routed with every other wire held.
REVA1_POOL = $(REVA1)/pool
REVA1_POOL_DEF = $(REVA1_POOL)/pool_spliced.def
REVA1_POOL_ODB = $(REVA1_POOL)/pool.odb

reva1-pool: $(REVA1_POOL_ODB)

# The router is the last word on a spare's place: a spare whose pin it can't reach, or that it
# leaves in a violation with the held wires, is placed again elsewhere, in up to eight rounds.
$(REVA1_POOL)/pool_routed.def: $(REVA_ODB) $(REVA1_NETS) eco/reva1_pool.tcl eco/revb_place.tcl eco/revb_route.tcl $(ECO_ROUTE_HOOK)
	mkdir -p $(@D)
	rm -f $@ $(addprefix $(REVA1_POOL)/,avoid.txt placed.txt route.log route_drc.rpt)
	for round in 1 2 3 4 5 6 7 8; do \
		ODB=$(REVA_ODB) POOL_RESULTS=$(REVA1_POOL) REGISTER_NETS=$(REVA1_NETS) FILL_CELLS="$(REVB_FILL_CELLS)" \
			$(LAYOUT_SCRIPT) eco/reva1_pool.tcl > $(REVA1_POOL)/pool.log 2>&1; \
			status=$$?; test $$round -gt 1 || grep '^Group\|^Pool\|^Kinds\|^Held' $(REVA1_POOL)/pool.log; \
			grep '^Spares placed again\|^Error\|ERROR' $(REVA1_POOL)/pool.log; test $$status -eq 0 || exit 1; \
		rm -f $(REVA1_POOL)/route_drc.rpt; \
		$(REVB_LEFS) PATCHED_DEF=$(REVA1_POOL)/pool_patched.def CHANGED_NETS=$(REVA1_POOL)/changed_nets.txt \
			ADDED_CELLS=$(REVA1_POOL)/added_cells.txt ECO_RESULTS=$(REVA1_POOL) ROUTED_DEF=$@.round \
			ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) ECO_METAL_ONLY=1 ECO_HOLD_ALL=1 \
			$(LAYOUT_SCRIPT) eco/revb_route.tcl > $(REVA1_POOL)/route.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ ! -s $(REVA1_POOL)/route_drc.rpt ]; then mv $@.round $@; break; fi; \
		echo "Round $$round: $$(grep -c 'No access point for' $(REVA1_POOL)/route.log) pins shut in, $$(grep -c 'violation type' $(REVA1_POOL)/route_drc.rpt 2> /dev/null) violations"; \
	done; test -f $@
	grep '^Nets\|ANT-0002\|GRT-0302' $(REVA1_POOL)/route.log

$(REVA1_POOL_DEF): $(REVA1_POOL)/pool_routed.def eco/revb_splice.py
	$(call splice_routed_nets,$(REVA1_POOL),$(REVA1_POOL)/pool_patched.def,$<,$@)

$(REVA1_POOL_ODB): $(REVA1_POOL_DEF) eco/reva1_finish.tcl eco/revb_place.tcl
	$(REVB_LEFS) SPLICED_DEF=$< ECO_RESULTS=$(REVA1_POOL) FILL_ODB=$@ \
		$(LAYOUT_SCRIPT) eco/reva1_finish.tcl > $(REVA1_POOL)/finish.log 2>&1; \
		status=$$?; grep 'DRT-9912\|ANT-0002' $(REVA1_POOL)/finish.log; test $$status -eq 0
	test ! -s $(REVA1_POOL)/spliced_drc.rpt

# The pool stage's layout is judged by sign-off's layout and timing checks, whose extraction
# the metal-layer stage then reads.
REVA1_POOL_SIGNOFF = build/signoff/$(DESIGN)_reva1_pool
REVA1_POOL_PARASITICS = $(REVA1_POOL_SIGNOFF)/parasitics

reva1-pool-signoff: $(REVA1_POOL_PARASITICS)/ss_100C_1v60.spef

$(REVA1_POOL_PARASITICS)/ss_100C_1v60.spef: $(REVA1_POOL_DEF) $(REVA1_DESIGN_JSON)
	signoff run signoff/$(DESIGN)_reva1.toml --only placement,routing,antenna,parasitics,slack,electrical \
		-D layout=$(REVA1_POOL_DEF) --out $(REVA1_POOL_SIGNOFF) -j 10

# ECO
# Only the metal layers change: the pool's spares are connected in place, and every cell of the
# pool stage keeps its master and its place.
REVA1_VARIANT = reva1
REVA1_RESULTS = $(REVA1_BUILD)/results/sky130hd/$(DESIGN)/$(REVA1_VARIANT)
REVA1_ECO = $(REVA1)/eco

reva1-eco: $(REVA1_ECO)/reva1_patched.def

$(REVA1_ECO)/reva1_patched.def: $(REVA1_NETS) $(REVA1_POOL_ODB) $(REVA1_POOL_PARASITICS)/ss_100C_1v60.spef \
		eco/reva1_eco.tcl eco/revb_place.tcl eco/revb_spef.py $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(REVA1_ECO)
	ODB=$(REVA1_POOL_ODB) ECO_RESULTS=$(REVA1_ECO) ECO_NETS=$< \
		SPEF_SLOW=$(REVA1_POOL_PARASITICS)/ss_100C_1v60.spef SPEF_FAST=$(REVA1_POOL_PARASITICS)/ff_n40C_1v95.spef \
		$(TIMING_SCRIPT) eco/reva1_eco.tcl > $(REVA1_ECO)/eco.log 2>&1; \
		status=$$?; grep '^Net for\|^Chain\|^Spare\|^Worst\|^Changed net\|^Error' $(REVA1_ECO)/eco.log; test $$status -eq 0

# The frozen check looks past the spares and cells that its except names, so the placement of
# every macro and cell of the pool stage is compared with the final layout, and that of revision
# A with the pool stage, fill aside.
REVA1_FINAL_DEF = $(REVA1_RESULTS)/6_final.def

reva1-placement:
	python3 eco/compare_placement.py $(FINAL_DEF) $(REVA1_POOL_DEF)
	python3 eco/compare_placement.py $(REVA1_POOL_DEF) $(REVA1_FINAL_DEF)

# The scan shift runs through the chain that the flag joins, on the final layout.
reva1-scan-shift:
	$(MAKE) --no-print-directory scan_shift BUILD=$(REVA1_BUILD) SCAN_LAYOUT=$(REVA1_RESULTS)/6_final.odb

# The changed nets are routed only from a change that meets timing and the electrical limits in
# the ECO's own timing, since detailed routing can only lengthen them.
REVA1_VERDICT = $(REVA1_ECO)/verdict.txt

reva1-judge: $(REVA1_ECO)/reva1_patched.def
	cat $(REVA1_VERDICT)
	awk '$$1 ~ /_slack_/ && $$2 < 0 || $$1 ~ /^added_/ && $$2 > 0 { bad = 1 } END { exit bad }' $(REVA1_VERDICT)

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

# CHECKS
# The clock report reads the final layout with the flow's own extraction, beside revision A's.
reva1-clock-report: kit
	$(MAKE) --no-print-directory clock-report CTS_ODB=$(REVA1_RESULTS)/6_final.odb CLOCK_DIR=$(REVA1)/clock \
		SPEF=$(REVA1_RESULTS)/6_final.spef

reva1-checks:
	$(call run_steps,reva1-bench reva1-placement reva1-scan-shift reva1-clock-report)

# PICTURE
# The pool's cells, and their nets, over revision A's placement.
reva1-picture: $(REVA1_FINAL_DEF) $(FINAL_DEF)
	$(call added_picture,$<,$(REVA1),layout_reva1.png)

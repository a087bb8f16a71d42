# REVISION B SOURCES
REVB = $(CURDIR)/build/revb
REVB_SOURCES = $(REVB)/src
REVB_PATCHES = eco/revb_rtl.patch eco/revb_model.patch eco/revb_bench.patch
REVB_DESIGN_JSON = $(REVB)/design.json
REVB_STAMP = $(REVB_SOURCES)/.patched

.PHONY: revb-sources revb-patches revb-synth revb-eco revb-route revb-mend revb-mend-route revb-finish revb-scan-shift revb-clock-report revb-bench revb-floor-check-bad revb-placement revb-placement-bad revb-synth-equivalence revb-checks revb-picture revb-signoff

revb-sources: $(REVB_STAMP) $(REVB_DESIGN_JSON)

$(REVB_STAMP): $(REVB_PATCHES) $(shell find $(PATCHED_DIRS) -type f)
	$(call apply_patches,$(REVB_SOURCES),$(REVB_PATCHES))

$(REVB_DESIGN_JSON): $(DESIGN_JSON) $(REVB_STAMP) eco/revb.mk eco/revision.mk
	$(call revision_design,$(REVB_SOURCES),$@,+test=floor)

revb-patches:
	$(call write_patches,$(REVB_SOURCES),rtl:revb_rtl model:revb_model tb:revb_bench)

# SYNTHESIS
# The same synthesis as revision A, on the patched copy, into a build folder of its own. Its
# operators are built as revision A's synthesis built them, whose gates the ECO keeps, so that
# sign-off's equivalence check can match the final netlist with this one; where revision A's
# choices change, this synthesis is redone.
REVB_BUILD = $(REVB)/flow
REVB_SYNTH_NETLIST = $(REVB_BUILD)/synth/$(DESIGN).v
REVA_CHOICES = $(SYNTH_DIR)/choices.txt
# Every call that may build revision B's netlist passes these, or it would build it otherwise.
REVB_SYNTH_VARS = DESIGN_JSON=$(REVB_DESIGN_JSON) BUILD=$(REVB_BUILD) \
	SYNTH_LIKE=$(REVA_CHOICES) SYNTH_SETTINGS=$(REVA_CHOICES)

revb-synth: revb-sources synth
	$(MAKE) --no-print-directory synth $(REVB_SYNTH_VARS)

# BENCH
# Every run of revision B's list in the simulator, the clamp disabled in all but the floor run.
REVB_BENCH_DIR = $(REVB)/bench
REVB_BENCH_SOURCES = $(call bench_sources,$(REVB_DESIGN_JSON))

revb-bench: revb-sources
	$(call run_bench,$(REVB_DESIGN_JSON),$(REVB_BENCH_DIR))

# ECO
# The changes are made on revision A's routed database, which stays as it is. Timing inside the
# ECO reads sign-off's extraction of revision A.
REVA_ODB ?= $(RESULTS)/6_final.odb
REVA_SDC ?= $(RESULTS)/6_final.sdc
REVA_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
REVB_VARIANT = revb
REVB_RESULTS = $(REVB_BUILD)/results/sky130hd/$(DESIGN)/$(REVB_VARIANT)
REVB_ECO = $(REVB)/eco
REVB_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
REVB_LEFS = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF)

$(REVA_ODB):
	$(MAKE) --no-print-directory finish

revb-eco: $(REVB_ECO)/revb_patched.def

$(REVB_ECO)/revb_patched.def: $(REVA_ODB) eco/revb_eco.tcl eco/revb_place.tcl eco/revb_spef.py constraints/revb_floor.sdc $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(REVB_ECO)
	ODB=$(REVA_ODB) ECO_RESULTS=$(REVB_ECO) REVISION_SDC=constraints/revb_floor.sdc \
		SPEF_SLOW=$(REVA_PARASITICS)/ss_100C_1v60.spef SPEF_FAST=$(REVA_PARASITICS)/ff_n40C_1v95.spef \
		$(TIMING_SCRIPT) eco/revb_eco.tcl > $(REVB_ECO)/eco.log 2>&1; \
		status=$$?; grep '^Macro write\|^S6\|^P_INIT\|^Worst\|^ECO cells\|^Round\|^Wires' $(REVB_ECO)/eco.log; test $$status -eq 0

# Every other net is held while the changed nets are routed, and only their wiring is taken back.
# A held net that the router cannot keep clear of a freed one is freed in the next round, with
# every net that has wires next to the violation. The arguments are the stage's folder, which
# holds its changed_nets.txt and added_cells.txt, its patched DEF, the routed DEF, for a change
# to the metal layers alone 1, and the span in um over which a changed net's length is bounded
# (100 where it is not given).
define route_changed_nets
	rm -f $(1)/extra_free_nets.txt $(1)/extra_free_boxes.txt
	for round in 1 2 3 4; do \
		$(REVB_LEFS) PATCHED_DEF=$(2) CHANGED_NETS=$(1)/changed_nets.txt ADDED_CELLS=$(1)/added_cells.txt \
			EXTRA_FREE_NETS=$(1)/extra_free_nets.txt EXTRA_FREE_BOXES=$(1)/extra_free_boxes.txt ECO_RESULTS=$(1) ROUTED_DEF=$(3) \
			ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) ECO_METAL_ONLY=$(4) ECO_BOUND_SPAN=$(5) \
			$(LAYOUT_SCRIPT) eco/revb_route.tcl > $(1)/route.log 2>&1 || exit 1; \
		grep '^Nets\|^Clock\|^Router\|ANT-0002\|GRT-0302\|DRT-0073' $(1)/route.log; \
		test -s $(1)/route_drc.rpt || break; \
		echo "Round $$round: $$(grep -c 'violation type' $(1)/route_drc.rpt) violations, their nets and areas freed"; \
		grep -o 'net:[^ ]*' $(1)/route_drc.rpt | sed 's/^net://' >> $(1)/extra_free_nets.txt; \
		grep 'bbox = ' $(1)/route_drc.rpt >> $(1)/extra_free_boxes.txt; \
	done
	test ! -s $(1)/route_drc.rpt
endef

# The routed nets' wiring, changed and freed, goes into the patched DEF. The arguments are the
# stage's folder, its patched DEF, the routed DEF and the spliced DEF.
define splice_routed_nets
	python3 eco/revb_splice.py --patched $(2) --routed $(3) \
		--nets $(1)/changed_nets.txt $(1)/freed_nets.txt --output $(4) > $(1)/splice.log
	head -3 $(1)/splice.log
endef

revb-route: $(REVB_ECO)/revb_spliced.def

$(REVB_ECO)/revb_routed.def: $(REVB_ECO)/revb_patched.def eco/revb_route.tcl $(ECO_ROUTE_HOOK)
	$(call route_changed_nets,$(REVB_ECO),$<,$@)

$(REVB_ECO)/revb_spliced.def: $(REVB_ECO)/revb_routed.def eco/revb_splice.py
	$(call splice_routed_nets,$(REVB_ECO),$(REVB_ECO)/revb_patched.def,$<,$@)

# SLEW MEND
# A mend stage starts from the routed layout before it, extracted at ss as sign-off extracts it.
# It gives a larger size to revision B's cells that drive a net over the slew or capacitance
# limit, or a buffer halfway to the far loads of one that has the largest size, and a buffer to
# cells of revision A whose loads of revision B take them over, and routes the nets it changed as
# the first stage routes its own, each of them bounded in length. A stage that changes nothing
# takes the layout before it as it is. The second stage takes what the first one's routing left
# over the limits.
REVB_MEND = $(REVB)/mend
REVB_MEND2 = $(REVB)/mend2
REVB_MENDED = $(REVB_MEND2)/mend_spliced.def

revb-mend: $(REVB_MENDED)

# The arguments are the stage's folder, the routed layout before it and the lists of cells that
# revision B placed or resized before it, which the stages that wrote that layout wrote with it.
define mend_stage
$(1)/spliced_ss.spef: $(2) scripts/views/extract.tcl $$(SRAM_LEF)
	mkdir -p $(1)
	LEFS="$$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEF)" DEF=$$< CORNER=ss_100C_1v60 RULES=$$(RC_RULES).max.calibre SPEF=$$@ \
		$$(EXTRACT_SCRIPT) scripts/views/extract.tcl > $(1)/extract.log 2>&1

$(1)/mend_patched.def: $(2) $(1)/spliced_ss.spef eco/revb_mend.tcl eco/revb_place.tcl constraints/revb_floor.sdc
	cat $(3) > $(1)/earlier_cells.txt
	$$(REVB_LEFS) SPLICED_DEF=$$< SPEF_SLOW=$(1)/spliced_ss.spef EARLIER_CELLS=$(1)/earlier_cells.txt \
		REVISION_SDC=constraints/revb_floor.sdc ECO_RESULTS=$(1) PATCHED_DEF=$$@ \
		$$(TIMING_SCRIPT) eco/revb_mend.tcl > $(1)/mend.log 2>&1; \
		status=$$$$?; grep '^Mend\|^Round\|^Worst' $(1)/mend.log; test $$$$status -eq 0

$(1)/mend_routed.def: $(1)/mend_patched.def eco/revb_route.tcl $$(ECO_ROUTE_HOOK)
	if test -s $(1)/changed_nets.txt; then \
		$$(MAKE) --no-print-directory revb-mend-route MEND_STAGE=$(1); \
	else \
		cp $$< $$@; : > $(1)/freed_nets.txt; \
	fi

$(1)/mend_spliced.def: $(1)/mend_routed.def eco/revb_splice.py
	$$(call splice_routed_nets,$(1),$(1)/mend_patched.def,$$<,$$@)
endef

$(eval $(call mend_stage,$(REVB_MEND),$(REVB_ECO)/revb_spliced.def,$(REVB_ECO)/added_cells.txt))
$(eval $(call mend_stage,$(REVB_MEND2),$(REVB_MEND)/mend_spliced.def,$(REVB_ECO)/added_cells.txt $(REVB_MEND)/added_cells.txt))

revb-mend-route:
	$(call route_changed_nets,$(MEND_STAGE),$(MEND_STAGE)/mend_patched.def,$(MEND_STAGE)/mend_routed.def,,0)

# The flow's last steps give the database, DEF, netlist and merged GDS of the new variant.
REVB_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REVB_BUILD) BUILD_DIR=$(REVB_BUILD) FLOW_VARIANT=$(REVB_VARIANT) \
	NUM_CORES=$(NUM_CORES) $(FLOW_TOOLS)

$(REVB_RESULTS)/6_1_fill.odb: $(REVB_MENDED) eco/revb_fill.tcl eco/revb_place.tcl $(REVA_SDC)
	mkdir -p $(@D)
	$(REVB_LEFS) SPLICED_DEF=$< ECO_RESULTS=$(REVB_MEND2) FILL_CELLS="$(REVB_FILL_CELLS)" FILL_ODB=$@ \
		$(LAYOUT_SCRIPT) eco/revb_fill.tcl > $(REVB_MEND2)/fill.log 2>&1; \
		status=$$?; grep 'DRT-9912\|ANT-0002\|DPL-0001' $(REVB_MEND2)/fill.log; test $$status -eq 0
	test ! -s $(REVB_MEND2)/spliced_drc.rpt
	cp $(REVA_SDC) $(REVB_RESULTS)/6_1_fill.sdc

revb-finish: $(REVB_RESULTS)/6_1_fill.odb revb-synth
	$(REVB_FLOW) do-6_report do-gds

# CHECKS
# The scan shift runs through the chain that gained the new register, and the clock report
# reads both routed layouts with the flow's own extraction, so that the changed leaf is seen
# against revision A's.
revb-scan-shift:
	$(MAKE) --no-print-directory scan_shift BUILD=$(REVB_BUILD) SCAN_LAYOUT=$(REVB_RESULTS)/6_final.odb

revb-clock-report: kit
	$(MAKE) --no-print-directory clock-report CTS_ODB=$(RESULTS)/6_final.odb CLOCK_DIR=$(REVB)/clock/a \
		SPEF=$(RESULTS)/6_final.spef
	$(MAKE) --no-print-directory clock-report CTS_ODB=$(REVB_RESULTS)/6_final.odb CLOCK_DIR=$(REVB)/clock/b \
		SPEF=$(REVB_RESULTS)/6_final.spef

# The floor's two-cycle paths (constraints/revb_floor.sdc) rest on floor_change_check in the RTL,
# which every bench run checks. A run that writes P_INIT while descriptors are outstanding, which
# the interface specification forbids, must trip it.
revb-floor-check-bad: revb-sources
	mkdir -p $(REVB_BENCH_DIR)
	$(SIMULATOR) --top $$(jq -r .bench.top $(REVB_DESIGN_JSON)) $(REVB_BENCH_SOURCES) +test=floor_hazard \
		> $(REVB_BENCH_DIR)/floor_hazard.log 2>&1; true
	grep -m1 'floor_change_check:' $(REVB_BENCH_DIR)/floor_hazard.log
	test "$$(tail -1 $(REVB_BENCH_DIR)/floor_hazard.log)" = "BENCH FAIL"

# The frozen check looks past the macros and cells that its except names, so the placement of
# every macro and cell of revision A is compared here, fill and decap aside.
revb-placement: $(REVB_RESULTS)/6_final.def $(FINAL_DEF)
	python3 eco/compare_placement.py $(FINAL_DEF) $<

# A copy with one state macro moved must fail the compare.
revb-placement-bad: $(REVB_RESULTS)/6_final.def $(FINAL_DEF)
	cp $< $(REVB)/moved_macro.def
	python3 tests/faults/move_component.py $(REVB)/moved_macro.def "g_lane[0].u_lane.u_state.g_word[1].u_sram" 60
	! python3 eco/compare_placement.py $(FINAL_DEF) $(REVB)/moved_macro.def

# SYNTHESIS PROOF
# Revision B's synthesized netlist, whose operators follow revision A's choices, proved equal to
# its RTL by the project's equivalence checker.
revb-synth-equivalence: revb-synth
	$(MAKE) --no-print-directory equivalence $(REVB_SYNTH_VARS) EQ_NAME=revb_synth

revb-checks:
	$(call run_steps,revb-bench revb-floor-check-bad revb-scan-shift revb-clock-report revb-placement revb-synth-equivalence)

# PICTURE
# The cells that revision B adds, and their nets, over revision A's placement. Filler and decap
# cells are left out, since the ECO replaces those it places over.
placed_cells = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$1 == "-" && $$3 !~ /__(fill|decap)/ { print $$2 }' | sort

# The arguments are the revision's final DEF, its folder and the picture's name in doc/.
define added_picture
	comm -13 <($(call placed_cells,$(FINAL_DEF))) <($(call placed_cells,$(1))) > $(2)/added_cells.txt
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) DEF=$(1) \
		ADDED=$(2)/added_cells.txt IMAGE=$(2)/layout.png WIDTH=1400 \
		openroad -gui -exit scripts/layout_picture.tcl < /dev/null > $(2)/picture.log 2>&1
	grep '^Added cells' $(2)/picture.log
	convert $(2)/layout.png -resize 640x -colors 64 doc/$(3)
endef

revb-picture: $(REVB_RESULTS)/6_final.def $(FINAL_DEF)
	$(call added_picture,$<,$(REVB),layout_revb.png)

# SIGN-OFF
# The drc, lvs, power and ir checks take most of the machine and are run on their own.
REVB_SIGNOFF_CHECKS ?= design,bench,frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,parasitics,slack,electrical,clocks,goals

revb-signoff:
	signoff run signoff/$(DESIGN)_revb.toml --only $(REVB_SIGNOFF_CHECKS) --out build/signoff/$(DESIGN)_revb -j 4

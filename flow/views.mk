# HAND-OFF VIEWS
# VIEWS_DESIGN names the revision, and its database is taken from that revision's results
# (revisions B and A1 from their ECO stages).
VIEWS_DESIGN ?= $(DESIGN)
VIEWS_RESULTS_nozzle_monitor = $(RESULTS)
VIEWS_RESULTS_nozzle_monitor_revb = $(REVB_RESULTS)
VIEWS_RESULTS_nozzle_monitor_reva1 = $(REVA1_RESULTS)
VIEWS_RESULTS_nozzle_monitor_lp = $(LP_RESULTS)
VIEWS_RESULTS ?= $(VIEWS_RESULTS_$(VIEWS_DESIGN))
ifeq ($(VIEWS_RESULTS),)
$(error no database is known for VIEWS_DESIGN=$(VIEWS_DESIGN))
endif
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF ?= $(VIEWS_RESULTS)/6_final.def
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
# Constraints that a revision adds to both modes.
VIEWS_REVISION_SDC_nozzle_monitor_revb = constraints/revb_floor.sdc
VIEWS_REVISION_SDC ?= $(VIEWS_REVISION_SDC_$(VIEWS_DESIGN))
# A design that takes revision A's place in the chip must have revision A's outline and pins.
VIEWS_SAME_AS_nozzle_monitor_lp = $(CURDIR)/build/views/$(DESIGN)/$(DESIGN).lef
VIEWS_SAME_AS ?= $(VIEWS_SAME_AS_$(VIEWS_DESIGN))
VIEWS = $(CURDIR)/build/views/$(VIEWS_DESIGN)
# The Python that has the klayout module, for the GDS's pin shapes.
PYTHON_EXE ?= $(firstword $(wildcard /opt/eda/bin/python3) python3)

# CORNERS
# Each corner takes its cell Liberty, the SRAM's typical view and the kit's RC rules.
TYPICAL_CELL_LIB = $(CELL_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
cell_lib_ss_100C_1v60 = $(SLOW_CELL_LIB)
cell_lib_tt_025C_1v80 = $(TYPICAL_CELL_LIB)
cell_lib_ff_n40C_1v95 = $(FAST_CELL_LIB)
rc_ss_100C_1v60 = max
rc_tt_025C_1v80 = nom
rc_ff_n40C_1v95 = min

VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS)/parasitics/%.spef)
VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS)/liberty/$(VIEWS_DESIGN)_%.lib)
VIEWS_SDC = $(VIEWS)/constraints/func.sdc $(VIEWS)/constraints/shift.sdc $(VIEWS)/constraints/model.sdc
VIEWS_LAYOUT = $(VIEWS)/$(VIEWS_DESIGN).gds $(VIEWS)/$(VIEWS_DESIGN).lef \
	$(VIEWS)/$(VIEWS_DESIGN).v $(VIEWS)/$(VIEWS_DESIGN)_supplies.v
CONSTRAINT_FILES = $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc)) $(SIGNOFF_HOME)/sdc.tcl

# Each session's wall time and peak memory are added to times.txt, and its log is kept.
run_session = /usr/bin/time -a -o $(VIEWS)/times.txt -f "$(1) %e s %M kB" $(2) > $(VIEWS)/logs/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }

.PHONY: views views-files views-check views-check-bad

# Two sessions at most run at once.
views:
	$(MAKE) --no-print-directory -j2 views-files

views-files: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

$(VIEWS)/logs:
	mkdir -p $@

# The flow's GDS with each pin shape copied onto its metal's drawing layer, where a top joins it.
$(VIEWS)/$(VIEWS_DESIGN).gds: $(VIEWS_GDS) scripts/views/pin_drawing.py | $(VIEWS)/logs
	$(PYTHON_EXE) scripts/views/pin_drawing.py --input $< --output $@ > $(VIEWS)/logs/gds.log 2>&1 \
		|| { cat $(VIEWS)/logs/gds.log; exit 1; }

$(VIEWS)/$(VIEWS_DESIGN).lef $(VIEWS)/$(VIEWS_DESIGN).v $(VIEWS)/$(VIEWS_DESIGN)_supplies.v &: $(VIEWS_ODB) \
		scripts/views/layout_views.tcl | $(VIEWS)/logs
	ODB=$(VIEWS_ODB) NETLIST=$(VIEWS)/$(VIEWS_DESIGN).v SUPPLY_NETLIST=$(VIEWS)/$(VIEWS_DESIGN)_supplies.v \
		ABSTRACT=$(VIEWS)/$(VIEWS_DESIGN).lef $(call run_session,layout,$(LAYOUT_SCRIPT) scripts/views/layout_views.tcl)

# PARASITICS
# The kit's calibre rules: max RC at ss, nominal at tt, min RC at ff.
$(VIEWS)/parasitics/%.spef: $(VIEWS_DEF) $(SRAM_LEF) scripts/views/extract.tcl | $(VIEWS)/logs
	mkdir -p $(@D)
	LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(VIEWS_DEF) CORNER=$* RULES=$(RC_RULES).$(rc_$*).calibre \
		SPEF=$@ $(call run_session,extract_$*,$(EXTRACT_SCRIPT) scripts/views/extract.tcl)

# CONSTRAINTS
# Both modes are written at ss, where the port budgets' reference pins are chosen. The model's
# constraints are those of func without the clock ports' driving cells.
$(VIEWS)/constraints/func.sdc $(VIEWS)/constraints/model.sdc &: $(VIEWS_ODB) $(VIEWS)/parasitics/ss_100C_1v60.spef \
		$(SLOW_CELL_LIB) $(SRAM_LIB) $(CONSTRAINT_FILES) scripts/views/constraints.tcl | $(VIEWS)/logs
	mkdir -p $(@D)
	LIBS="$(SLOW_CELL_LIB) $(SRAM_LIB)" ODB=$(VIEWS_ODB) SPEF=$(VIEWS)/parasitics/ss_100C_1v60.spef \
		MODE_SDC="constraints/func.sdc $(VIEWS_REVISION_SDC)" SDC=$(VIEWS)/constraints/func.sdc MODEL_SDC=$(VIEWS)/constraints/model.sdc \
		$(call run_session,constraints_func,$(LAYOUT_SCRIPT) scripts/views/constraints.tcl)

$(VIEWS)/constraints/shift.sdc: $(VIEWS_ODB) $(VIEWS)/parasitics/ss_100C_1v60.spef \
		$(SLOW_CELL_LIB) $(SRAM_LIB) $(CONSTRAINT_FILES) scripts/views/constraints.tcl | $(VIEWS)/logs
	mkdir -p $(@D)
	LIBS="$(SLOW_CELL_LIB) $(SRAM_LIB)" ODB=$(VIEWS_ODB) SPEF=$(VIEWS)/parasitics/ss_100C_1v60.spef \
		MODE_SDC="constraints/shift.sdc $(VIEWS_REVISION_SDC)" SDC=$@ \
		$(call run_session,constraints_shift,$(LAYOUT_SCRIPT) scripts/views/constraints.tcl)

# TIMING MODELS
# One corner a session: with several loaded, every model takes the slow clock to output.
$(VIEWS)/liberty/$(VIEWS_DESIGN)_%.lib: $(VIEWS_ODB) $(VIEWS)/parasitics/%.spef $(VIEWS)/constraints/model.sdc \
		$(SRAM_LIB) scripts/views/timing_model.tcl | $(VIEWS)/logs
	mkdir -p $(@D)
	LIBS="$(cell_lib_$*) $(SRAM_LIB)" ODB=$(VIEWS_ODB) SPEF=$(VIEWS)/parasitics/$*.spef \
		SDC=$(VIEWS)/constraints/model.sdc LIBRARY=$(VIEWS_DESIGN)_$* LIBERTY=$@ \
		$(call run_session,model_$*,$(LAYOUT_SCRIPT) scripts/views/timing_model.tcl)

# VIEWS CHECK
# Flat timing of the hand-off netlist at each corner, with the same parasitics and constraints
# as the model, gives each port's numbers, and the check compares them with the views.
VIEWS_PORTS = $(VIEWS_CORNERS:%=$(VIEWS)/check/ports_%.txt)
VIEWS_CHECK = python3 scripts/views/check_views.py --def $(VIEWS_DEF) --sdc $(VIEWS)/constraints/model.sdc

$(VIEWS)/check/ports_%.txt: $(VIEWS)/$(VIEWS_DESIGN).v $(VIEWS)/parasitics/%.spef $(VIEWS)/constraints/model.sdc \
		$(SRAM_LIB) scripts/views/port_timing.tcl | $(VIEWS)/logs
	mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) LIBS="$(cell_lib_$*) $(SRAM_LIB)" \
		NETLIST=$(VIEWS)/$(VIEWS_DESIGN).v \
		SPEF=$(VIEWS)/parasitics/$*.spef SDC=$(VIEWS)/constraints/model.sdc PORTS=$@ \
		$(call run_session,ports_$*,$(LAYOUT_SCRIPT) scripts/views/port_timing.tcl)

views-check:
	$(MAKE) --no-print-directory -j2 views-files $(VIEWS_PORTS)
	$(if $(VIEWS_SAME_AS),$(MAKE) --no-print-directory VIEWS_DESIGN=$(DESIGN) $(VIEWS_SAME_AS))
	$(VIEWS_CHECK) --lef $(VIEWS)/$(VIEWS_DESIGN).lef $(if $(VIEWS_SAME_AS),--same-as $(VIEWS_SAME_AS)) \
		$(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS)/liberty/$(VIEWS_DESIGN)_$(corner).lib $(VIEWS)/check/ports_$(corner).txt)
	$(PYTHON_EXE) scripts/views/pin_drawing.py --check $(VIEWS)/$(VIEWS_DESIGN).gds
	$(call edge_band_run,$(VIEWS)/$(VIEWS_DESIGN).gds,$(VIEWS)/drc)
	$(EDGE_BAND_CHECK) $(VIEWS)/drc/band.gds $(VIEWS)/drc/band.lyrdb

# EDGE DRC
# The kit's back-end rules on a band along the outline of a GDS, where the pins are.
KIT_DRC_DECK = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
EDGE_BAND_UM = 20

define edge_band_run
	mkdir -p $(2)
	$(PYTHON_EXE) scripts/views/edge_band.py --band $(EDGE_BAND_UM) --clip $(1) $(2)/band.gds
	klayout -b -r $(KIT_DRC_DECK) -rd input=$(2)/band.gds -rd top_cell=edge_band -rd report=$(2)/band.lyrdb \
		-rd thr=2 -rd feol=0 -rd beol=1 -rd offgrid=1 > $(2)/band.log 2>&1 || { tail $(2)/band.log; exit 1; }
endef
EDGE_BAND_CHECK = $(PYTHON_EXE) scripts/views/edge_band.py --band $(EDGE_BAND_UM) --check

# A copy of the abstract with one pin moved, one of the ss model with one setup arc altered,
# and the flow's GDS, whose pin shapes are not all drawn, must each fail the check. On the flow's
# GDS the kit's rules find met3 wire ends at four west pins under the minimum area.
views-check-bad:
	$(MAKE) --no-print-directory -j2 $(VIEWS_PORTS)
	mkdir -p $(VIEWS)/bad
	python3 tests/cases/views_bad.py --lef $(VIEWS)/$(VIEWS_DESIGN).lef $(VIEWS)/bad/moved_pin.lef \
		--liberty $(VIEWS)/liberty/$(VIEWS_DESIGN)_ss_100C_1v60.lib $(VIEWS)/bad/altered_arc.lib
	! $(VIEWS_CHECK) --lef $(VIEWS)/bad/moved_pin.lef $(if $(VIEWS_SAME_AS),--same-as $(VIEWS_SAME_AS)) \
		--corner ss_100C_1v60 $(VIEWS)/liberty/$(VIEWS_DESIGN)_ss_100C_1v60.lib $(VIEWS)/check/ports_ss_100C_1v60.txt \
		> $(VIEWS)/bad/moved_pin.txt
	grep '^FAIL' $(VIEWS)/bad/moved_pin.txt
	grep -q '^FAIL lef pins' $(VIEWS)/bad/moved_pin.txt
	$(if $(VIEWS_SAME_AS),grep -q '^FAIL drop-in pins' $(VIEWS)/bad/moved_pin.txt)
	! $(VIEWS_CHECK) --lef $(VIEWS)/$(VIEWS_DESIGN).lef \
		--corner ss_100C_1v60 $(VIEWS)/bad/altered_arc.lib $(VIEWS)/check/ports_ss_100C_1v60.txt \
		> $(VIEWS)/bad/altered_arc.txt
	grep '^FAIL' $(VIEWS)/bad/altered_arc.txt
	grep -q '^FAIL ss_100C_1v60 setup' $(VIEWS)/bad/altered_arc.txt
	! $(PYTHON_EXE) scripts/views/pin_drawing.py --check $(VIEWS_GDS) > $(VIEWS)/bad/flow_gds.txt
	cat $(VIEWS)/bad/flow_gds.txt
	grep -q '^FAIL gds pins' $(VIEWS)/bad/flow_gds.txt
	$(call edge_band_run,$(VIEWS_GDS),$(VIEWS)/bad/drc)
	! $(EDGE_BAND_CHECK) $(VIEWS)/bad/drc/band.gds $(VIEWS)/bad/drc/band.lyrdb > $(VIEWS)/bad/drc/check.txt
	cat $(VIEWS)/bad/drc/check.txt
	grep -q '^FAIL edge band: .* in m3.6' $(VIEWS)/bad/drc/check.txt

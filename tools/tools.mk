# SYNTHESIS
GATESYN = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
# A gate cell here turns register enables into clock gates; empty, as for every released design,
# for none. nozzle_monitor_lp passes its LP_CLOCK_GATE.
SYNTH_CLOCK_GATE ?=
# A choices file of an earlier synthesis whose operators this one builds alike; empty for none.
SYNTH_LIKE ?=

# The script reads its inputs from the environment.
SYNTHESIZE = SYNTH_TOP=$(DESIGN) \
	SYNTH_LANES=$(LANES) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_CELL_LIB=$(SLOW_CELL_LIB) \
	SYNTH_SRAM_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_SRAM_LEF=$(SRAM_LEF) \
	SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_LIKE=$(SYNTH_LIKE) \
	SYNTH_CHOICES=$(SYNTH_DIR)/choices.txt \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# LAYOUT
# The stock flow runs on the place-and-route tool, which takes OpenROAD's command line and Tcl.
LAYPNR = /usr/local/bin/laypnr
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)
LAYOUT_SCRIPT = $(LAYPNR) -exit

# Detailed routing in an ECO cures antennas with metal bridges alone, so that it adds no cells.
ECO_ROUTE_OPTIONS = -bridge_antennas
# The ECO's long nets get their greatest lengths from laypnr's set_net_routing.
ECO_ROUTE_HOOK = tools/eco_route.tcl

# PARASITICS FOR THE VIEWS
# laypnr's own extract_parasitics read 8% more capacitance than sign-off's extraction from the same
# calibre rules (revision A, ss), so the views' SPEF comes from openroad on the DEF, which gave
# sign-off's file to the byte.
EXTRACT_SCRIPT = openroad -exit

# SIMULATION
SIMULATOR = poppy sim --threads 4
# Every register of the design starts from a drawn value.
RANDOM_START = --two-state=random:7 --two-state-module $(DESIGN)
gate_simulation = $(SIMULATOR) -nospecify +define+FUNCTIONAL +define+UNIT_DELAY=\#1 --top $(1) $(2) $(3)

# EQUIVALENCE
include tools/eqcheck.mk

# EQUIVALENCE
EQCHECK = eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_PARAMETERS ?= LANES=$(LANES)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR ?= $(CURDIR)/build/eq
EQ_CLOCKS ?= $(shell jq -r '.clocks[].port' $(DESIGN_JSON))
EQ_THREADS ?= 4
EQ_JOB = tools/eqcheck.yaml

# The stages of the synthesis run guide the proof. Without them the multipliers stay open.
EQ_STAGES ?= $(SYNTH_DIR)/stages

# A pass takes under a minute. The bound stops a fault that the checker cannot decide, which
# ends as no answer and fails the target.
EQ_WALL_S ?= 1200

# The checker refuses paths through a link, and inputs in the folder it runs in.
EQ_RUN = $(shell realpath -m $(EQ_DIR)/$(EQ_NAME))

# SCAN
# Any netlist but the synthesized one is taken to hold scan flops. Shift is held off and the
# chain outputs leave both designs, since the RTL has no chains.
EQ_SCAN ?= $(if $(filter $(abspath $(SYNTH_NETLIST)),$(abspath $(EQ_NETLIST))),no,yes)
EQ_SCAN_ENABLE = scan_en
EQ_SCAN_OUTPUTS = scan_out

eq_comma := ,
eq_list = $(subst ' ','$(eq_comma) ',$(patsubst %,'%',$(strip $(1))))
eq_scan = $(filter yes,$(EQ_SCAN))
eq_copy = $(if $(eq_scan),python3 tools/remove_outputs.py --top $(DESIGN) --output $(2) $(1) $(EQ_SCAN_OUTPUTS),cp $(1) $(2))

.PHONY: equivalence

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in $(EQ_RUN)/out
	$(GATESYN) ref --top $(DESIGN) $(addprefix -G ,$(EQ_PARAMETERS)) --lib $(SLOW_CELL_LIB) --lib $(SRAM_LIB) \
		$(if $(eq_scan),$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS))) \
		--findings $(EQ_RUN)/in/ref.findings -o $(EQ_RUN)/in/ref.v $(RTL_FILES)
	$(call eq_copy,$(EQ_NETLIST),$(EQ_RUN)/in/net.v)
	cp -r $(EQ_STAGES) $(EQ_RUN)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" \
		-e "s|@LIBRARIES@|$(call eq_list,$(realpath $(SLOW_CELL_LIB) $(SRAM_LIB)))|" \
		-e "s|@CLOCKS@|$(call eq_list,$(EQ_CLOCKS))|" \
		-e "s|@CONTROL_RULE@|$(if $(word 2,$(EQ_CLOCKS)),off,on)|" \
		-e "s|@THREADS@|$(EQ_THREADS)|" \
		-e "s|@WALL_S@|$(EQ_WALL_S)|" \
		$(EQ_JOB) > $(EQ_RUN)/job.yaml
	$(if $(eq_scan),echo "constants: {$(EQ_SCAN_ENABLE): 0}" >> $(EQ_RUN)/job.yaml)
	cd $(EQ_RUN) && $(EQCHECK) --config job.yaml

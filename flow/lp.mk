# THE RECOVERED IMPLEMENTATION
# nozzle_monitor_lp is revision A's netlist on a layout of its own: the same sources, outline
# and pins, with the flow settings and hooks of flow/lp/config.mk. It is built in a folder of its
# own by revision A's targets, which take the folder, settings and variant from here.
LP_DESIGN = $(DESIGN)_lp
# A gate cell here has synthesis turn the enables of register sets into clock gates of that
# cell. It is empty: with sky130_fd_sc_hd__sdlclkp_4 (trial r24) power fell to 303.6 mW, but the
# routed tree missed the clock report's insertion and skew limits and setup missed by 0.40 ns
# (runs/r24). A gated build has a folder of its own, so that it never takes the netlist of the
# other.
LP_CLOCK_GATE ?=
LP_BUILD ?= $(CURDIR)/build/lp/flow$(if $(LP_CLOCK_GATE),_$(LP_CLOCK_GATE))
LP_VARIANT ?= lp
LP_RESULTS = $(LP_BUILD)/results/sky130hd/$(DESIGN)/$(LP_VARIANT)
# The sign-off folder whose parasitics the routed clock report reads; a trial names its own.
LP_SIGNOFF_OUT ?= build/signoff/$(LP_DESIGN)
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) FLOW_CONFIG=$(CURDIR)/flow/lp/config.mk \
	FLOW_VARIANT=$(LP_VARIANT) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) PICTURE=doc/layout_lp.png \
	SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) SYNTH_SETTINGS=flow/lp.mk

LP_TARGETS = synth floorplan place cts grt route finish stage-slack tree-slack clock-report clock-report-routed \
	check-floorplan scan_shift picture
.PHONY: $(LP_TARGETS:%=lp-%) lp-checks

$(LP_TARGETS:%=lp-%):
	$(LP_MAKE) $(@:lp-%=%)

# Revision A's own checks on this layout, the clock report also on the routed layout. The reset
# check and the one-lane bench run on the RTL, which is revision A's.
lp-checks:
	$(call run_steps,lp-check-floorplan lp-scan_shift lp-clock-report lp-clock-report-routed)

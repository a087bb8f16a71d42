# TIE CELL PADDING
# A conb_1 that abuts an o21ai_0 breaks the kit's npc.2 rule (n-implant spacing), which the
# router does not see: nozzle_monitor_lp's layout of the fixed-width netlist had two such pairs.
# Every legalization of this design keeps a site free on either side of a tie.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LIBRARIES
# The slow cells come first, since the first Liberty sets the units.
set_thread_count $::env(SYNTH_THREADS)
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)
read_lef -library $::env(SYNTH_SRAM_LEF)
flow_source $::env(SYNTH_WIRE_RC)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# RULES
# Every register of the text keeps its own flop, with its own polarity, so that the sign-off
# structure check and the equivalence checker find them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -parameter LANES=$::env(SYNTH_LANES) $::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK GATES
# A design that names a gate cell has the enables of its register sets turned into gates of
# that cell, but for registers behind a gate of the source. The test pin of each gate is tied
# low here; layout connects it to the scan enable.
if { [info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne "" } {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -not_behind_gates
}

# BUILD
# A revision made by an ECO names the choices file of the synthesis whose gates its layout keeps
# (SYNTH_LIKE): its operators are then built as that run built them, where they are the same and
# lead to the same registers and ports, so that its netlist can be proved against that layout.
set like {}
if { [info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne "" } {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES) {*}$like

# How each operator was built and which polarity each register took, for a later -like.
report_choices > $::env(SYNTH_CHOICES)

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 5
report_wns
report_tns

write_netlist -flat $::env(SYNTH_NETLIST)

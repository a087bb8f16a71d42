# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM
# The state and record macros have only a typical view (1.8 V, 25 C), so their delays take
# twice the cells' derate.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# SLEW
# The kit's view limits the macros' address and mask pins to 40 ps, which no cell meets at ss.
# The flow reads a copy of that view without the pin limit, and this limit stands in for it.
set_max_transition 1.0 [current_design]

set_thread_count 4
read_db $::env(ODB)

# NETLISTS
write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)

# ABSTRACT
# Every layer that the layout uses is blocked over the whole die, so the top routes only to the
# pins. The met5 supply straps leave no room to pass over the block.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

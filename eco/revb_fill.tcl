# LOAD
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SPLICED_DEF)
set_thread_count 4

# CHECK
# The spliced wiring is checked whole before fill, since the changed nets were routed around
# copies of the held wires.
detailed_route -check_only -output_drc $::env(ECO_RESULTS)/spliced_drc.rpt
check_antennas -report_file $::env(ECO_RESULTS)/spliced_antenna.rpt

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
check_placement

# WRITE
write_db $::env(FILL_ODB)

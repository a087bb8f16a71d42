# LOAD
source [file join [file dirname [info script]] revb_place.tcl]
read_layout $::env(SPLICED_DEF)

# CHECK
# The spliced wiring is checked whole before fill, since the changed nets were routed around
# copies of the held wires.
detailed_route -check_only -output_drc $::env(ECO_RESULTS)/spliced_drc.rpt
check_antennas -report_file $::env(ECO_RESULTS)/spliced_antenna.rpt

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# WRITE
write_db $::env(FILL_ODB)

# LOAD
source [file join [file dirname [info script]] revb_place.tcl]
read_layout $::env(SPLICED_DEF)

# CHECK
detailed_route -check_only -output_drc $::env(ECO_RESULTS)/spliced_drc.rpt
check_antennas -report_file $::env(ECO_RESULTS)/spliced_antenna.rpt

# WRITE
connect_supplies
write_db $::env(FILL_ODB)

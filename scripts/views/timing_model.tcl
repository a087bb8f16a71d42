set_thread_count 4

# LOAD
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# MODEL
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(LIBRARY) $::env(LIBERTY)

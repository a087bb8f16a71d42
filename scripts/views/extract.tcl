set_thread_count 4

# LOAD
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# VIAS
# The technology LEF gives no cut resistance, so each cut gets the kit's value in ohms, as sign-off sets it.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

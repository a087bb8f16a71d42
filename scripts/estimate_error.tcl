# LOAD
# A routed layout is timed three ways, and each endpoint's slack is written out: with the
# placement estimate, with the global-route estimate from its guides, and with sign-off's
# extracted parasitics. Setup is read at the slow corner, hold at the fast one.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set ::clock_tree_built 1

proc endpoint_slacks { file } {
  set out [open $file w]
  foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq ""} continue
    puts $out [format "%s %.4f %.4f" [get_full_name $pin] $setup $hold]
  }
  close $out
}

# PLACEMENT ESTIMATE
source $::env(PARASITICS)
estimate_parasitics -placement
read_sdc $::env(MODE_SDC)
endpoint_slacks $::env(OUT)/placement.txt

# GLOBAL-ROUTE ESTIMATE
read_guides $::env(GUIDES)
estimate_parasitics -global_routing
read_sdc $::env(MODE_SDC)
endpoint_slacks $::env(OUT)/global_route.txt

# EXTRACTED
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
read_sdc $::env(MODE_SDC)
endpoint_slacks $::env(OUT)/extracted.txt

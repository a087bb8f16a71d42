# LOAD
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)

# PARASITICS
# A routed database is timed with its propagated clock tree and the extracted
# parasitics of each corner; a placed one, or a tree before repair, with estimates. The port delays count
# from the mean clock arrival, which the constraints measure as they are read,
# so the parasitics come first, as in sign-off's timing.
if {[info exists ::env(SLOW_SPEF)]} {
  set ::clock_tree_built 1
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
  read_sdc $::env(MODE_SDC)
} elseif {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
  source $::env(PARASITICS)
  estimate_parasitics -placement
  read_sdc $::env(MODE_SDC)
} else {
  read_sdc $::env(MODE_SDC)
  source $::env(PARASITICS)
  estimate_parasitics -placement
}

# SIZE
# Taps and other physical cells are left out of the cell count.
set block [ord::get_db_block]
set cells 0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d  macros %d  cell_area_um2 %.0f  core_um2 %.0f" $cells $macros $cell_area $core_area]

# SUMMARY
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# STAGES
# Endpoints are grouped by the lane stage that ends on them. Register sK_ is loaded at edge EK,
# so it closes stage S(K-1), and s0_ closes the slot command ahead of E0. The state macros'
# write pins close S6, their read pins the slot command, and record macro pins stand apart.
set groups {}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == input && name !~ clk*"]
foreach pin [concat [all_registers -data_pins] $sram_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [get_full_name $pin]
  if {[regexp {(^|\.)s([0-6])_[^/]*/[A-Z_]+$} $name -> lead index]} {
    set stage [expr {$index == 0 ? "command" : "S[expr {$index - 1}]"}]
  } elseif {[string match *u_state*u_sram/* $name]} {
    set stage [expr {[regexp {/(addr1|csb1)} $name] ? "command" : "S6"}]
  } elseif {[string match *u_sram/* $name]} {
    set stage record
  } else {
    set stage other
  }
  dict lappend groups $stage [list $slack $name $pin]
}
puts [format "%-6s %9s %9s %8s  %s" group endpoints worst_ns failing worst_endpoint]
foreach stage [lsort [dict keys $groups]] {
  set ends [lsort -real -index 0 [dict get $groups $stage]]
  set failing 0
  foreach end $ends { if {[lindex $end 0] < 0} { incr failing } }
  lassign [lindex $ends 0] worst name
  puts [format "%-6s %9d %9.3f %8d  %s" $stage [llength $ends] $worst $failing $name]
}

# WORST PATH OF EACH STAGE
foreach stage [lsort [dict keys $groups]] {
  set pin [lindex [lsort -real -index 0 [dict get $groups $stage]] 0 2]
  puts "\n=== $stage"
  report_checks -path_delay max -corner slow -to $pin -fields {fanout cap slew} -digits 3
}

# Place pins pitch apart along one edge, bus bits in order, so that the pin at
# index anchor lands on centre (microns along the edge).
proc place_pin_group { pins edge layer pitch centre anchor } {
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach pin $pins {
    set along [expr { $centre + ($index - $anchor) * $pitch }]
    switch $edge {
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matches [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# EDGES
set die [[ord::get_db_block] getDieArea]
set middle_x [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set middle_y [ord::dbu_to_microns [expr { ([$die yMin] + [$die yMax]) / 2 }]]

# One pin to a row on the side edges and one to six met2 tracks on the others.
set side_pitch 2.72
set end_pitch 2.76

# SENSE STREAM
set pins [ports_matching {sense_valid* sense_first* sense_channel* sense_sample*}]
place_pin_group $pins west met3 $side_pitch $middle_y [expr { ([llength $pins] - 1) / 2.0 }]

# RESULTS
set pins [ports_matching {result_valid result_ready result_nozzle* result_verdict* result_frequency*
  result_damping* result_amplitude* result_fault_count*}]
place_pin_group $pins east met3 $side_pitch $middle_y [expr { ([llength $pins] - 1) / 2.0 }]

# DESCRIPTORS AND CORE CLOCK
# The clock pin takes the middle of the north edge, where the central column
# meets it and the clock trunk starts down the column.
set west_of_clock [ports_matching {desc_nozzle*}]
set east_of_clock [ports_matching {rst_n desc_valid desc_ready desc_learn desc_restart}]
set pins [concat $west_of_clock clk $east_of_clock]
place_pin_group $pins north met2 $end_pitch $middle_x [llength $west_of_clock]

# RING AND SCAN
set pins [ports_matching {ring_clk ring_rst_n ring_in* ring_out* scan_en scan_mode scan_in* scan_out*}]
place_pin_group $pins south met2 $end_pitch $middle_x [expr { ([llength $pins] - 1) / 2.0 }]

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "Port [$bterm getName] belongs to no edge."
  }
}

# SLEW MEND
# The second stage of the revision B ECO, on the first stage's routed layout. Sign-off of that
# layout (run r12) found 30 pins over the slew limit at ss, on nets whose wires or loads the
# first stage made. Lane 0's p22 floor copies get a new place for their gap repeaters and
# stronger drivers, and registers that gained loads get a repeater for them. Only the nets of
# the cells placed here and the nets whose wires cover those cells are routed again: every
# other wire stays as the first stage left it.
source [file join [file dirname [info script]] revb_place.tcl]
read_layout $::env(SPLICED_DEF)
set output $::env(ECO_RESULTS)
file mkdir $output
set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set touched_nets {}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "No instance $name."
  }
  return $inst
}

# A repeater of the given master, named revb_cell_NAME, at the place of the instance beside,
# driving a net revb_NAME that takes the loads listed from the net they are on now.
proc repeat { name master beside loads } {
  set source [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $::block revb_$name]
  if { $net eq "NULL" } {
    error "A net revb_$name is in the design already."
  }
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] revb_cell_$name]
  set box [$beside getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  foreach load $loads {
    if { [$load getNet] ne $source } {
      error "The loads of $name are not on one net."
    }
    $load disconnect
    $load connect $net
  }
  lappend ::touched_nets $source $net
  lappend ::added $inst
  puts [format "Repeater revb_cell_%s (%s) on %s for %d loads" $name $master [$source getName] [llength $loads]]
}

# LANE 0 P22 FLOOR COPIES
# Lane 0's P_INIT copies stand east of macro 3. Each p22 floor copy runs from them to its gap
# repeater and on to its multiplexer below macro 2, and the gap repeater's net climbs the gap
# between macros 2 and 3 to the p22 compare north of macro 2. The first stage put the gap
# repeaters inside the mouth of the gap, which the held wires fill, so most copies were routed
# round macro 3 and down the gap, up to 2.0 mm, and five reached 1.03 to 1.25 ns at ss. Here
# each gap repeater moves out of the mouth into the channel below it, so that the copy runs
# along the channel alone and only the repeater's own net crosses the mouth. Each copy also
# gets a stronger driver with a smaller input (inv_8 to bufinv_16, buf_12 to buf_16), which
# unloads the P_INIT registers too. These are first-stage cells, so moving or resizing them
# adds nothing to the ECO's count.
set stronger [dict create sky130_fd_sc_hd__inv_8 bufinv_16 sky130_fd_sc_hd__buf_12 buf_16]
set placed {}
proc driver_of { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    error "Net [$net getName] has no driver."
  }
  return [$driver getInst]
}
set west [[find_inst {g_lane[0].u_lane.u_state.g_word[2].u_sram}] getBBox]
set east [[find_inst {g_lane[0].u_lane.u_state.g_word[3].u_sram}] getBBox]
set channel_x [expr { ([$west xMax] + [$east xMin]) / 2 }]
set channel_y [expr { [$west yMin] - [ord::microns_to_dbu 30] }]
for { set bit 0 } { $bit < 16 } { incr bit } {
  set onward [find_inst revb_cell_lane0_p22_floor_onward_$bit]
  set copy [[$onward findITerm A] getNet]
  set driver [driver_of $copy]
  set master [[$driver getMaster] getName]
  if { ![dict exists $stronger $master] } {
    error "Floor copy [$driver getName] is a $master."
  }
  $driver swapMaster [$db findMaster sky130_fd_sc_hd__[dict get $stronger $master]]
  $driver setPlacementStatus PLACED
  $onward setLocation $channel_x $channel_y
  $onward setPlacementStatus PLACED
  lappend placed $driver $onward
  lappend touched_nets [[$driver findITerm A] getNet] $copy [[$onward findITerm X] getNet]
}
puts "Mend floor copies given a stronger driver: 16, gap repeaters moved: 16"

# REGISTERS THAT GAINED LOADS
# Lane 0's p11 write registers of bits 10 to 13 drive their compare's carry cells about 70 um
# away besides their revision A loads, and lane 1's P_INIT copy register of bit 16 drives both
# floor inverters of bit 8 (inv_8). Each sdfxtp_1 then reaches 0.99 to 1.12 ns at ss. A
# repeater beside the register takes the loads that the first stage added, so that the register
# drives its revision A loads and the repeater alone.
foreach { register name } {
  g_lane[0].u_lane.s6_p11[10]$_DFF_P_   lane0_p11_value_copy_10
  g_lane[0].u_lane.s6_p11[11]$_DFF_P_   lane0_p11_value_copy_11
  g_lane[0].u_lane.s6_p11[12]$_DFF_P_   lane0_p11_value_copy_12
  g_lane[0].u_lane.s6_p11[13]$_DFF_P_   lane0_p11_value_copy_13
  g_lane[1].u_lane.s0_p_init[16]$_DFF_P_ lane1_floor_source_8
} {
  set inst [find_inst $register]
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match revb_cell_* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 2 } {
    error "$register drives [llength $loads] new cells, not 2."
  }
  repeat $name buf_4 $inst $loads
}
puts "Mend cells added: [llength $added]"

# LEGALIZE AND CONNECT
# The new cells and the first-stage cells changed above are legalized, and no other cell moves.
puts "Mend cells moved: [place_new_cells [concat $added $placed]]"
check_placement -verbose
connect_supplies

# CHANGED NETS
# The changed nets lose their wires, and the route session routes them with every other net held.
set changed [open $output/changed_nets.txt w]
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed [$net getName]
}
close $changed
# The route session frees the wires over every cell placed here, new or first-stage.
set cells [open $output/added_cells.txt w]
foreach inst [concat $added $placed] {
  puts $cells [$inst getName]
}
close $cells
puts "Mend nets to route: [llength [lsort -unique $touched_nets]]"
write_def $::env(PATCHED_DEF)

# Revision A's scan swap, spares and SRAM pin drivers, then the test pins of the clock gates
# that synthesis inferred.
source [file join [file dirname [file dirname [file normalize [info script]]]] post_floorplan.tcl]

# INFERRED CLOCK GATES
# Synthesis ties the test pin (SCE) of each gate it makes low. The gates of the source take
# scan_mode there; these take the scan enable, so that every gated register shifts while the
# gates still follow their enables in capture. A tie cell left without a load goes.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set connected 0
set removed 0
set gates {}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if { $net eq "NULL" || $net eq $scan_enable } {
    continue
  }
  set tie {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
      set tie [$iterm getInst]
    }
  }
  if { $tie eq {} || [[$tie findITerm LO] getNet] ne $net } {
    # The gate's test pin is driven by logic: a gate of the source.
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr connected
  if { [llength [$net getITerms]] == 1 && [[$tie findITerm HI] getNet] eq "NULL" } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Inferred clock gates: $connected test pins moved to scan_en, $removed tie cells removed."

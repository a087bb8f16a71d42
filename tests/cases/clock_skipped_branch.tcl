read_db $::env(ODB)
set block [ord::get_db_block]

# BRANCH ON THE TRUNK
# The taps of the north-west branch hang straight on the trunk, a stage ahead of the rest.
set branch [$block findInst clkbuf_north_west]
set trunk [[$branch findITerm A] getNet]
foreach iterm [[[$branch findITerm X] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $trunk
  }
}

write_db $::env(BAD_ODB)

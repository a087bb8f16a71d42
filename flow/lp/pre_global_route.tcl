source [file join [file dirname [info script]] tie_padding.tcl]

# CLOCK NET RULES
# The tree's upper nets lose their wide, double-spaced rule, with which the router led them round
# the crowd in the middle band however short their bound: the first net below a result queue gate
# ran to 4.3 times its pins' spanning tree.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Clock net rules: $ruled nets on the default rule"

# CLOCK NET LENGTHS
source $::env(CLOCK_LENGTHS_TCL)

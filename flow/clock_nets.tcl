proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Register and macro clock pins below a net, through tree cells and, unless told otherwise,
# through clock gates.
proc clock_sinks { net { through_gates 1 } } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [input_pins $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [regexp {dlclkp} $master]
      if { $gate && !$through_gates } {
        continue
      }
      if { $gate || [regexp {clkbuf|clkdlybuf|dlygate} $master] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

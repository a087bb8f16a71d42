# Buffers and inverters
proc passes_signal { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# Scan loads behind a net, with their inversion
proc chain_loads { net { inverted 0 } } {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend loads [list $inst $inverted]
    } elseif { [passes_signal $inst] } {
      set flip [expr { [string match *inv* [[$inst getMaster] getName]] ? 1 : 0 }]
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend loads {*}[chain_loads [$output getNet] [expr { $inverted ^ $flip }]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads [list port:[$bterm getName] $inverted]
    }
  }
  return $loads
}

read_db $::env(ODB)
set block [ord::get_db_block]

# CHAINS
set lengths {}
for { set index 0 } { $index < 8 } { incr index } {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set end ""
  while { $net ne "NULL" } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] loads"
      break
    }
    lassign [lindex $loads 0] load inverted
    if { $inverted } {
      set end "an inversion"
      break
    }
    if { [string match port:* $load] } {
      set end [string range $load 5 end]
      break
    }
    incr length
    set net [[$load findITerm Q] getNet]
  }
  if { $end ne "scan_out\[$index\]" } {
    puts "Scan chain $index from scan_in\[$index\] ends at $end after $length flops."
    exit 1
  }
  lappend lengths $length
}

# OUTPUTS
set plusargs [open $::env(CHAINS) w]
set index 0
foreach length $lengths {
  puts $plusargs "+chain_length$index=$length"
  incr index
}
close $plusargs
puts "Scan chain lengths: [join $lengths {, }]"
write_verilog $::env(NETLIST)

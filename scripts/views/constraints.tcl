set_thread_count 4

# LOAD
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)

# MODE
# Port delays count from the mean clock arrival on the built tree, which is measured while the
# constraints are read, so the parasitics are read first. MODE_SDC lists the mode's file and
# the revision's own, in that order.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
write_sdc -digits 4 $::env(SDC)

proc lines_of { path } {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

foreach line [lines_of $::env(SDC)] {
  if { [regexp {^\s*source\s} $line] } {
    error "$::env(SDC) still sources a file: $line"
  }
}

# MODEL CONSTRAINTS
# The timing model counts a driving cell on a clock port into every arc, and the top adds its
# own clock driver again, so the model is written with the clock ports undriven.
if { [info exists ::env(MODEL_SDC)] } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  set dropped {}
  foreach line [lines_of $::env(SDC)] {
    if { [regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports } {
      lappend dropped $port
    } else {
      lappend kept $line
    }
  }
  if { [lsort $dropped] ne [lsort $clock_ports] } {
    error "driving cells dropped on {$dropped}, clock ports are {$clock_ports}"
  }
  set file [open $::env(MODEL_SDC) w]
  puts $file [join $kept \n]
  close $file
  puts "model constraints: no driving cell on $dropped"
}

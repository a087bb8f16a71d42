# SLEW MEND
# The second stage of the revision B ECO, on the first stage's routed layout with sign-off's
# extraction of it at ss, where the slew limit binds. Where a net that the first stage drives or loads breaks the slew or
# capacitance limit, the first stage's driver takes a larger size, and a cell of revision A
# hands the first stage's loads to a buffer beside it. Only the nets of the cells changed here
# and the nets whose wires cover those cells are routed again.

# LOAD
source [file join [file dirname [info script]] revb_place.tcl]
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_layout $::env(SPLICED_DEF)
read_spef -corner slow $::env(SPEF_SLOW)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_sdc $::env(REVISION_SDC)
source $::env(PARASITICS)
set output $::env(ECO_RESULTS)
file mkdir $output
set block [ord::get_db_block]
set db [ord::get_db]

set first_stage [dict create]
set file [open $::env(FIRST_STAGE_CELLS)]
foreach name [split [string trim [read $file]] \n] {
  dict set first_stage [$block findInst $name] 1
}
close $file

# BEFORE
report_worst before
report_check_types -max_slew -max_capacitance -violators

# VIOLATING NETS
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set nets [dict create]
foreach line [split $report \n] {
  if { ![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name] } {
    continue
  }
  set inst [$block findInst $inst_name]
  if { $inst ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL" } {
    dict set nets [[$inst findITerm $pin_name] getNet] 1
  }
}

proc next_size { master } {
  regexp {^(.*_)([0-9]+)$} $master -> family size
  foreach larger {2 3 4 6 8 12 16} {
    if { $larger > $size && [$::db findMaster $family$larger] ne "NULL" } {
      return $family$larger
    }
  }
  return ""
}

proc distance_to { point iterm } {
  set box [[$iterm getInst] getBBox]
  lassign $point x y
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}

proc load_centre { loads } {
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 / [llength $loads] }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 / [llength $loads] }]
  }
  return [list $x $y]
}

# A buffer of the master given at the place given, on a net of its own, for the loads listed.
proc buffer_loads { net loads master place } {
  set split [odb::dbNet_create $::block [$net getName]_mend_[llength $::added]]
  set buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] revb_cell_mend_buffer_[llength $::added]]
  $buffer setLocation {*}[lmap value $place { expr { int($value) } }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $split
  }
  lappend ::added $buffer
  lappend ::changed_cells $buffer
  lappend ::touched_nets $net $split
  return $buffer
}

# MEND
set added {}
set changed_cells {}
set touched_nets {}
foreach net [dict keys $nets] {
  if { [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if { [dict exists $first_stage $driver] } {
    set larger [next_size [[$driver getMaster] getName]]
    if { $larger eq "" } {
      # A driver of the largest size keeps its near loads, and a buffer among the loads that
      # lie further than half the way to the furthest takes those.
      set box [$driver getBBox]
      set here [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set far 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set far [expr { max($far, [distance_to $here $iterm]) }]
        }
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [distance_to $here $iterm] > $far / 2 } {
          lappend loads $iterm
        }
      }
      set buffer [buffer_loads $net $loads buf_8 [load_centre $loads]]
      puts "Mend: [$buffer getName] on [$net getName] for [llength $loads] far loads"
      continue
    }
    puts "Mend: [$driver getName] on [$net getName] from [[$driver getMaster] getName] to $larger"
    $driver swapMaster [$db findMaster $larger]
    $driver setPlacementStatus PLACED
    lappend changed_cells $driver
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend touched_nets [$iterm getNet]
      }
    }
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $first_stage [$iterm getInst]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    puts "Mend: [$net getName] carries no load of the first stage, left as it is."
    continue
  }
  set box [$driver getBBox]
  set buffer [buffer_loads $net $loads buf_4 [list [$box xMin] [$box yMin]]]
  puts "Mend: [$buffer getName] on [$net getName] for [llength $loads] loads of the first stage"
}
puts "Mend cells added: [llength $added], first-stage cells sized up: [expr { [llength $changed_cells] - [llength $added] }]"

# LEGALIZE AND CONNECT
# The new and resized cells are legalized, and no other cell moves.
puts "Mend cells moved: [place_new_cells $changed_cells]"
check_placement -verbose
connect_supplies

# CHANGED NETS
# The changed nets lose their wires, and the route session routes them with every other net held.
set file [open $output/changed_nets.txt w]
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file [$net getName]
}
close $file
# The route session frees the wires over every cell placed here, new or first-stage.
set file [open $output/added_cells.txt w]
foreach inst $changed_cells {
  puts $file [$inst getName]
}
close $file
puts "Mend nets to route: [llength [lsort -unique $touched_nets]]"
write_def $::env(PATCHED_DEF)

# SLEW MEND
# A mend stage of the revision B ECO, on the routed layout of the stage before with sign-off's
# extraction of it at ss, where the slew limit binds. Where a net that revision B's cells drive
# or load breaks the slew or capacitance limit, revision B's driver takes a larger size, and a
# cell of revision A hands revision B's loads to a buffer beside it. Only the nets of the cells
# changed here and the nets whose wires cover those cells are routed again. EARLIER_CELLS lists
# the cells that revision B's stages before this one placed or resized.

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

set earlier [dict create]
set file [open $::env(EARLIER_CELLS)]
foreach name [lsort -unique [split [string trim [read $file]] \n]] {
  dict set earlier [$block findInst $name] 1
}
close $file

# BEFORE
report_worst before
report_check_types -max_slew -max_capacitance -violators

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
# Its name and its net's carry the stage's folder name (mend, mend2), so that stages differ.
proc buffer_loads { net loads master place } {
  set stage [file tail $::output]
  set split [odb::dbNet_create $::block [$net getName]_${stage}_[llength $::added]]
  set buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] revb_cell_${stage}_buffer_[llength $::added]]
  if { $split eq "NULL" || $buffer eq "NULL" } {
    error "A buffer or net named for [$net getName] in stage $stage exists already."
  }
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
foreach net [limit_violators] {
  lassign [slew_remedy $net $earlier] remedy argument
  if { $remedy eq "largest" } {
    # A driver of the largest size keeps its near loads, and a buffer takes the loads that lie
    # further than half the way to the furthest. The buffer stands halfway between the driver
    # and those loads' centre, since on a net of a millimetre or more the wire itself makes
    # the slew, which a buffer at the far end would still see at its input.
    set box [[[$net getFirstOutput] getInst] getBBox]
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
    lassign [load_centre $loads] x y
    set halfway [list [expr { ([lindex $here 0] + $x) / 2 }] [expr { ([lindex $here 1] + $y) / 2 }]]
    set buffer [buffer_loads $net $loads buf_8 $halfway]
    puts "Mend: [$buffer getName] on [$net getName] for [llength $loads] far loads"
  } elseif { $remedy eq "resize" } {
    set driver [[$net getFirstOutput] getInst]
    puts "Mend: [$driver getName] on [$net getName] from [[$driver getMaster] getName] to $argument"
    $driver swapMaster [$db findMaster $argument]
    $driver setPlacementStatus PLACED
    lappend changed_cells $driver
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend touched_nets [$iterm getNet]
      }
    }
  } elseif { $remedy eq "buffer" } {
    set box [[[$net getFirstOutput] getInst] getBBox]
    set buffer [buffer_loads $net $argument buf_4 [list [$box xMin] [$box yMin]]]
    puts "Mend: [$buffer getName] on [$net getName] for [llength $argument] loads of revision B"
  } elseif { [$net getFirstOutput] ne "NULL" } {
    puts "Mend: [$net getName] carries no load of revision B, left as it is."
  }
}
puts "Mend cells added: [llength $added], earlier cells sized up: [expr { [llength $changed_cells] - [llength $added] }]"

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
# The route session frees the wires over every cell placed here, new or resized.
set file [open $output/added_cells.txt w]
foreach inst $changed_cells {
  puts $file [$inst getName]
}
close $file
puts "Mend nets to route: [llength [lsort -unique $touched_nets]]"
write_def $::env(PATCHED_DEF)

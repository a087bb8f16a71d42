# CLOCK BALANCE ON ROUTED WIRES
# The tree was balanced on estimated wires. Routed, the result queue's gated trees across the
# middle band come out later than their estimate and the long macro branches, on wide wires,
# earlier. Each tap, clock gate or macro buffer whose earliest sink lies more than
# clock_window ahead of the latest sink gets delay cells at its input, and the changed nets are
# routed again. The window leaves 0.22 ns of the skew limit for sign-off's extraction, which
# read the queue's trees up to 0.13 ns later than this one.
set clock_window 0.38
set clock_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkbuf_2 0.20
  sky130_fd_sc_hd__clkbuf_1 0.12
}

source [file join [file dirname [info script]] clock_nets.tcl]

proc arrival_range { sinks } {
  set earliest 1e9
  set latest -1e9
  foreach iterm $sinks {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if { $arrival ne "" && abs($arrival) < 1e6 } {
      set earliest [expr { min($earliest, $arrival) }]
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return [list $earliest $latest]
}

set block [ord::get_db_block]
set points {}
foreach inst [$block getInsts] {
  if { [regexp {dlclkp} [[$inst getMaster] getName]] || [regexp {^clkbuf_(tap|macro)_[0-9]+$} [$inst getName]] } {
    lappend points $inst
  }
}

set clock_delay_count 0
for { set round 1 } { $round <= 2 } { incr round } {
  extract_parasitics -for_timing -ext_model_file $::env(SETUP_RC_RULES)
  set ranges [lmap inst $points { arrival_range [clock_sinks [[$inst getFirstOutput] getNet] 0] }]
  set latest [tcl::mathfunc::max {*}[lmap range $ranges { lindex $range 1 }]]
  set floor [expr { $latest - $clock_window }]

  # Each point moves halfway between the floor and the room left under the latest sink.
  set moves {}
  foreach inst $points range $ranges {
    lassign $range low high
    if { $low >= $floor || $low > 1e8 } {
      continue
    }
    set room [expr { $latest - $high }]
    set wanted [expr { min(($floor - $low + $room) / 2.0, $room) }]
    set cells {}
    set delay 0.0
    foreach { cell step } $clock_delay_cells {
      while { $delay + $step <= $wanted + 0.03 } {
        lappend cells $cell
        set delay [expr { $delay + $step }]
      }
    }
    if { [llength $cells] > 0 } {
      lappend moves [list $inst $cells]
    }
  }
  puts [format "Clock balance round %d: latest sink %.3f ns, floor %.3f ns, %d points delayed" \
    $round $latest $floor [llength $moves]]
  if { [llength $moves] == 0 } {
    break
  }

  global_route -start_incremental
  foreach move $moves {
    lassign $move inst cells
    set input [expr { [regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A" }]
    set iterm [$inst findITerm $input]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    foreach cell $cells {
      set name clkdly_routed_$clock_delay_count
      set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $delay_cell setLocation $x $y
      $delay_cell setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$delay_cell findITerm A] connect $net
      [$delay_cell findITerm X] connect $output
      set net $output
      incr clock_delay_count
    }
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $touched
    puts "  [$inst getName]: [join $cells {, }]"
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
puts "Clock balance: $clock_delay_count delay cells"

# TIMING REPAIR
source $::env(ROUTED_REPAIR_TCL)

proc microns { dbu } {
  return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc port_point { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $iterms]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Cells go in at the given point, and the legalizer moves them to free sites.
proc add_clock_cell { name cell x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # The net takes its own name, since a netlist may not give a cell and a net one name.
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

proc move_pins { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

source [file join [file dirname [info script]] clock_nets.tcl]

proc latest_arrival { iterms } {
  set latest 0.0
  foreach iterm $iterms {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if { $arrival ne "" && $arrival < 1e6 } {
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return $latest
}

# Splits pins into count compact groups by k-means, seeded evenly along the longer side.
proc split_pins { pins count } {
  set points [lmap iterm $pins { pin_point $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set ordered [lsort -real -index $axis $points]
  set centers {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend centers [lindex $ordered [expr { int(($i + 0.5) * [llength $ordered] / $count) }]]
  }
  for { set pass 0 } { $pass < 12 } { incr pass } {
    set groups [lrepeat [llength $centers] {}]
    foreach iterm $pins point $points {
      lassign $point x y
      set best 0
      set best_distance 1e12
      set i 0
      foreach center $centers {
        lassign $center center_x center_y
        set distance [expr { ($x - $center_x) ** 2 + ($y - $center_y) ** 2 }]
        if { $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lset groups $best end+1 $iterm
    }
    set groups [lmap group $groups { expr { [llength $group] > 0 ? $group : [continue] } }]
    set centers [lmap group $groups { centroid $group }]
  }
  return $groups
}

# Points that cut a path of axis-parallel legs into equal runs of at most run microns.
proc repeater_points { path run } {
  set legs {}
  set total 0.0
  foreach { x1 y1 } [lrange $path 0 end-2] { x2 y2 } [lrange $path 2 end] {
    set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    lappend legs [list $x1 $y1 $x2 $y2 $length]
    set total [expr { $total + $length }]
  }
  set count [expr { int(ceil($total / $run)) - 1 }]
  set step [expr { $total / ($count + 1) }]
  set points {}
  set travelled 0.0
  set next $step
  foreach leg $legs {
    lassign $leg x1 y1 x2 y2 length
    while { [llength $points] < 2 * $count && $next <= $travelled + $length } {
      set share [expr { ($next - $travelled) / $length }]
      lappend points [expr { $x1 + $share * ($x2 - $x1) }] [expr { $y1 + $share * ($y2 - $y1) }]
      set next [expr { $next + $step }]
    }
    set travelled [expr { $travelled + $length }]
  }
  return $points
}

# Puts delay cells ahead of an input pin, the longest first, up to the missing time.
proc add_delay { inst input missing } {
  set iterm [$inst findITerm $input]
  set net [$iterm getNet]
  lassign [pin_point $iterm] x y
  set added 0
  foreach { cell delay } $::delay_cells {
    while { $missing >= $delay - $::balance_tolerance / 2 } {
      set net [add_clock_cell clkdly_$::delay_cell_count $cell $x $y $net]
      set missing [expr { $missing - $delay }]
      incr ::delay_cell_count
      incr added
    }
  }
  if { $added > 0 } {
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    move_pins [list $iterm] $net
    $inst setDoNotTouch $touched
  }
  return $added
}

set block [ord::get_db_block]
set tree_buffer sky130_fd_sc_hd__clkbuf_16
set macro_buffer sky130_fd_sc_hd__clkbuf_8

# GEOMETRY
set state_rights {}
set sram_rows {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![string match *u_record* [$inst getName]] } {
    lappend state_rights [microns [$box xMax]]
  }
  set row [list [microns [$box yMin]] [microns [$box yMax]]]
  if { $row ni $sram_rows } {
    lappend sram_rows $row
  }
}
set sram_rows [lsort -real -index 0 $sram_rows]
if { [llength $sram_rows] != 4 } {
  error "Expected four rows of macros, found [llength $sram_rows]."
}
set middle_bottom [lindex $sram_rows 1 1]
set middle_top [lindex $sram_rows 2 0]
set south_band [expr { ([lindex $sram_rows 0 1] + [lindex $sram_rows 1 0]) / 2 }]
set middle_band [expr { ($middle_bottom + $middle_top) / 2 }]
set north_band [expr { ([lindex $sram_rows 2 1] + [lindex $sram_rows 3 0]) / 2 }]
set core_top [microns [[$block getCoreArea] yMax]]
lassign [port_point clk] clock_x clock_y
lassign [port_point ring_clk] ring_x ring_y

# The trunk runs down the west edge of the central column under the clock pin, clear of the
# quads' keep-out, so that the branches to the west ends of the quads and to the record column
# are about equally long.
set trunk_x [expr { max($clock_x, [tcl::mathfunc::max {*}$state_rights] + 12.0) }]

# SINKS
# The gates of the source take scan_mode at their test pin. Gates that synthesis inferred take
# the scan enable, through its buffers; they are kept apart, as they gate a few registers each.
proc driving_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq {} || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set clock_net [$block findNet clk]
set flops {}
set gates {}
set inferred_gates {}
set macro_pins {}
foreach iterm [input_pins $clock_net] {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    lappend macro_pins $iterm
  } elseif { [string match *dlclkp* [$master getName]] } {
    if { [driving_port [[$iterm getInst] findITerm SCE]] eq "scan_en" } {
      lappend inferred_gates $iterm
    } else {
      lappend gates $iterm
    }
  } else {
    lappend flops $iterm
  }
}
puts "Clock sinks: [llength $flops] registers, [llength $gates] clock gates,\
  [llength $inferred_gates] inferred clock gates, [llength $macro_pins] macro pins"

# TRUNK
set root_net [add_clock_cell clkbuf_root $tree_buffer $clock_x [expr { $core_top - 8.0 }] $clock_net]
set hand_cells [list clkbuf_root]
set taps {}

# MACRO BRANCHES
# Macro clock pins within macro_span of each other share a branch: the four clk1 pins of a
# quad's read band, the two of a record pair, and the clk0 pins that face each other across the
# middle band, 309 um apart. Each group's branch leaves the hub, runs along the group's band with
# repeaters at most macro_run microns apart, and ends in a buffer beside each pin, which keeps
# the slew at the pins low.
set macro_span 330.0
set macro_run 1500.0
set macro_groups {}
foreach iterm $macro_pins {
  lassign [pin_point $iterm] x y
  set joined 0
  for { set i 0 } { $i < [llength $macro_groups] } { incr i } {
    lassign [pin_point [lindex $macro_groups $i 0]] first_x first_y
    if { abs($x - $first_x) + abs($y - $first_y) <= $macro_span } {
      lset macro_groups $i end+1 $iterm
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend macro_groups [list $iterm]
  }
}
set index 0
set group_index 0
foreach group $macro_groups {
  lassign [centroid $group] x y
  if { $y > $middle_top } {
    set band $north_band
  } elseif { $y < $middle_bottom } {
    set band $south_band
  } else {
    set band $middle_band
  }
  set net [add_clock_cell clkbuf_macros_$group_index $tree_buffer $trunk_x $middle_band $root_net]
  lappend hand_cells clkbuf_macros_$group_index
  set path [list $trunk_x $middle_band $trunk_x $band $x $band $x $y]
  set count 0
  foreach { repeater_x repeater_y } [repeater_points $path $macro_run] {
    set net [add_clock_cell clkbuf_macros_${group_index}_$count $tree_buffer $repeater_x $repeater_y $net]
    lappend hand_cells clkbuf_macros_${group_index}_$count
    incr count
  }
  foreach iterm $group {
    lassign [pin_point $iterm] pin_x pin_y
    move_pins [list $iterm] [add_clock_cell clkbuf_macro_$index $macro_buffer $pin_x $pin_y $net]
    lappend taps clkbuf_macro_$index
    incr index
  }
  incr group_index
}

# CLOCK GATES
# The gates get a trunk of their own from the pin, so that the gate and the tree behind it fit
# in the time that the other branches take. Each gate first moves to the middle of its
# registers, which lie spread over the classifier.
set gate_group 16
set tree_nets {}
foreach iterm [concat $gates $inferred_gates] {
  set inst [$iterm getInst]
  set gated [[$inst findITerm GCLK] getNet]
  lappend tree_nets [$gated getName]
  lassign [centroid [input_pins $gated]] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
set gate_trunk [add_clock_cell clkbuf_gates $tree_buffer $clock_x [expr { $core_top - 8.0 }] $clock_net]
lappend hand_cells clkbuf_gates
set index 0
foreach group [split_pins $gates [expr { int(ceil([llength $gates] / double($gate_group))) }]] {
  lassign [centroid $group] x y
  set net [add_clock_cell clkbuf_gates_$index $tree_buffer $x $y $gate_trunk]
  move_pins $group $net
  lappend taps clkbuf_gates_$index
  incr index
}

# REGISTER TAPS
# Each part of the floorplan has a branch from the hub: the north and south read bands with the
# central column beside them, and the middle band, each west and east of the trunk. Its
# registers fall into compact groups of about tap_size, so that no group reaches round a macro.
# Inferred gates fall into groups of gate_group in the same parts, each group on a gate tap of
# its own beside the part's register taps, so that they are clocked about as early as the
# registers and their registers only a gate later.
proc part_of { iterm trunk_x middle_top middle_bottom } {
  lassign [pin_point $iterm] x y
  set side [expr { $x < $trunk_x ? "west" : "east" }]
  if { $y > $middle_top } {
    return north_$side
  } elseif { $y < $middle_bottom } {
    return south_$side
  }
  return middle_$side
}
set tap_size 300
foreach iterm $flops {
  lappend part_pins([part_of $iterm $trunk_x $middle_top $middle_bottom]) $iterm
}
foreach iterm $inferred_gates {
  lappend part_gates([part_of $iterm $trunk_x $middle_top $middle_bottom]) $iterm
}
set index 0
foreach part [lsort -unique [concat [array names part_pins] [array names part_gates]]] {
  set branch [add_clock_cell clkbuf_$part $tree_buffer $trunk_x $middle_band $root_net]
  lappend hand_cells clkbuf_$part
  set count 0
  if { [info exists part_pins($part)] } {
    set count [expr { max(1, round([llength $part_pins($part)] / double($tap_size))) }]
    foreach group [split_pins $part_pins($part) $count] {
      lassign [centroid $group] x y
      set net [add_clock_cell clkbuf_tap_$index $tree_buffer $x $y $branch]
      move_pins $group $net
      lappend tree_nets [$net getName]
      lappend taps clkbuf_tap_$index
      incr index
    }
    puts "Branch $part: [llength $part_pins($part)] registers on $count taps"
  }
  if { [info exists part_gates($part)] } {
    set gate_index 0
    foreach group [split_pins $part_gates($part) [expr { int(ceil([llength $part_gates($part)] / double($gate_group))) }]] {
      lassign [centroid $group] x y
      set net [add_clock_cell clkbuf_gates_${part}_$gate_index $tree_buffer $x $y $branch]
      move_pins $group $net
      lappend taps clkbuf_gates_${part}_$gate_index
      incr gate_index
    }
    puts "Branch $part: [llength $part_gates($part)] inferred clock gates on $gate_index taps"
  }
}

# RING CLOCK
set ring_net [$block findNet ring_clk]
set ring_flops [input_pins $ring_net]
lassign [centroid $ring_flops] x y
set ring_root [add_clock_cell clkbuf_ring_root $tree_buffer $ring_x [expr { $ring_y + 8.0 }] $ring_net]
set ring_tap [add_clock_cell clkbuf_ring_tap $tree_buffer $x $y $ring_root]
move_pins $ring_flops $ring_tap
lappend tree_nets [$ring_tap getName]
lappend hand_cells clkbuf_ring_root

# LEAVES
global_connect
foreach cell [concat $hand_cells $taps] {
  set_dont_touch $cell
}
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.25
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# BALANCE
# The tree builder balances the tree of each tap and of each gate on its own. Delay cells ahead
# of each gate then bring its latest register up to that of the latest gate, and those ahead of
# each tap up to that of the latest tap, counting each gate tap as late as the latest gate.
# Each delay cell is listed with its delay at ss under a light load.
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkbuf_2 0.26
}
set ::balance_tolerance 0.08
set ::delay_cell_count 0
set gate_insts [lmap iterm [concat $gates $inferred_gates] { $iterm getInst }]
for { set round 1 } { $round <= 3 } { incr round } {
  set gate_latest [lmap inst $gate_insts { latest_arrival [clock_sinks [[$inst findITerm GCLK] getNet]] }]
  set tap_latest [lmap tap $taps { latest_arrival [clock_sinks [[[$block findInst $tap] findITerm X] getNet]] }]
  set gate_target [tcl::mathfunc::max {*}$gate_latest]
  set target [tcl::mathfunc::max {*}$tap_latest]
  set added 0
  foreach inst $gate_insts latest $gate_latest {
    incr added [add_delay $inst CLK [expr { $gate_target - $latest }]]
  }
  foreach tap $taps latest $tap_latest {
    if { [string match clkbuf_gates_* $tap] } {
      set latest $gate_target
    }
    incr added [add_delay [$block findInst $tap] A [expr { $target - $latest }]]
  }
  puts [format "Balance round %d: latest gate %.3f ns, latest tap %.3f ns, %d delay cells added" \
    $round $gate_target $target $added]
  if { $added == 0 } {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# TRIM
# Delay cells come in steps of a quarter nanosecond. A smaller size of the gate or tap itself
# then takes up what is left, one size at a time while it stays within trim_over of the target
# and its output slew at ss within trim_slew. Sign-off bounds clock slew at 0.15 ns at tt, and an
# sdlclkp_1 trimmed onto ten registers read 0.27 ns there and 0.43 ns at ss in this estimate.
set trim_least 0.03
set trim_over 0.02
set trim_slew 0.24
set smaller_sizes {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}
set trimmed 0
foreach point [concat $gate_insts [lmap tap $taps { $block findInst $tap }]] {
  set sinks [clock_sinks [[$point getFirstOutput] getNet]]
  set goal [expr { [string match *dlclkp* [[$point getMaster] getName]] ? $gate_target : $target }]
  while { [dict exists $smaller_sizes [[$point getMaster] getName]] } {
    set size [[$point getMaster] getName]
    if { $goal - [latest_arrival $sinks] < $trim_least } {
      break
    }
    set touched [$point isDoNotTouch]
    $point setDoNotTouch 0
    $point swapMaster [[ord::get_db] findMaster [dict get $smaller_sizes $size]]
    set slew [get_property [sta::db_to_sta_pin [$point getFirstOutput]] slew_max]
    set kept [expr { [latest_arrival $sinks] <= $goal + $trim_over && $slew <= $trim_slew }]
    if { !$kept } {
      $point swapMaster [[ord::get_db] findMaster $size]
    }
    $point setDoNotTouch $touched
    if { !$kept } {
      break
    }
    incr trimmed
  }
}
puts "Trim: $trimmed cells made smaller"
detailed_placement
estimate_parasitics -placement

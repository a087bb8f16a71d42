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

proc pin_of { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND} } {
      return $iterm
    }
  }
  return NULL
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc centre { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock port behind a flop
proc clock_port { flop } {
  set iterm [$flop findITerm CLK]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin getIoType] eq "OUTPUT" } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    } elseif { [passes_signal $driver] } {
      set iterm [pin_of $driver INPUT]
    } elseif { [$driver findITerm CLK] ne "NULL" } {
      set iterm [$driver findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# Nearest-neighbour order of {inst x y} lists, from the one nearest x y
proc nearest_order { flops x y } {
  set size [ord::microns_to_dbu 50]
  set buckets [dict create]
  foreach flop $flops {
    dict lappend buckets [list [expr { [lindex $flop 1] / $size }] [expr { [lindex $flop 2] / $size }]] $flop
  }
  set current [lindex [lsort -integer -index 3 [lmap flop $flops {
    list {*}$flop [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
  }]] 0]
  set current [lrange $current 0 2]
  set order {}
  while { 1 } {
    lassign $current - x y
    set key [list [expr { $x / $size }] [expr { $y / $size }]]
    set bucket [dict get $buckets $key]
    set taken [lsearch -exact $bucket $current]
    set bucket [lreplace $bucket $taken $taken]
    if { $bucket eq {} } {
      dict unset buckets $key
    } else {
      dict set buckets $key $bucket
    }
    lappend order $current
    if { [dict size $buckets] == 0 } {
      break
    }

    # Bucket rings outward
    lassign $key column row
    set best {}
    for { set ring 0 } { $best eq {} || $best_distance > ($ring - 1) * $size } { incr ring } {
      for { set i [expr { $column - $ring }] } { $i <= $column + $ring } { incr i } {
        for { set j [expr { $row - $ring }] } { $j <= $row + $ring } { incr j } {
          if { max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets [list $i $j]] } {
            continue
          }
          foreach flop [dict get $buckets [list $i $j]] {
            set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
            if { $best eq {} || $distance < $best_distance } {
              set best $flop
              set best_distance $distance
            }
          }
        }
      }
    }
    set current $best
  }
  return $order
}

# Halve {iterm x y} lists along the longer side into count groups. A group whose width and height
# add up to more than span (unless 0) is halved again.
proc split_groups { sinks count span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= 1 && ($span == 0 || $width + $height <= $span || [llength $sinks] == 1) } {
    return [list $sinks]
  }
  set count [expr { max($count, 2) }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set low_count [expr { $count / 2 }]
  set cut [expr { round([llength $sinks] * double($low_count) / $count) }]
  return [concat [split_groups [lrange $sorted 0 [expr { $cut - 1 }]] $low_count $span] \
    [split_groups [lrange $sorted $cut end] [expr { $count - $low_count }] $span]]
}

# Synchronizer first stage
proc first_stage { inst } {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# New cell centred on x y inside the core
proc add_cell { name master_name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set left [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set bottom [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

# Load through repeaters at most reach apart
proc connect_far { net x y sink reach } {
  lassign $sink iterm sink_x sink_y
  set stages 0
  if { $reach > 0 } {
    set stages [expr { int(ceil(double(abs($sink_x - $x) + abs($sink_y - $y)) / $reach)) - 1 }]
  }
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set fraction [expr { double($stage) / ($stages + 1) }]
    set repeater [add_cell scan_en_buffer[incr ::scan_en_buffers] sky130_fd_sc_hd__buf_16 \
      [expr { round($x + ($sink_x - $x) * $fraction) }] [expr { round($y + ($sink_y - $y) * $fraction) }]]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] scan_en_net$::scan_en_buffers]
    [$repeater findITerm X] connect $net
  }
  $iterm connect $net
}

# Buffer for a group of loads, as a load above
proc drive_group { group master reach { spot {} } } {
  if { $spot eq {} } {
    set spot [list [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }] \
      [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]]
  }
  set buffer [add_cell scan_en_buffer[incr ::scan_en_buffers] $master {*}$spot]
  set net [odb::dbNet_create [ord::get_db_block] scan_en_net$::scan_en_buffers]
  [$buffer findITerm X] connect $net
  foreach sink $group {
    connect_far $net {*}$spot $sink $reach
  }
  return [list [$buffer findITerm A] {*}$spot]
}

# Link buffer beside its driver
proc isolate { net spot number } {
  set buffer [add_cell scan_link_buffer$number sky130_fd_sc_hd__buf_4 {*}$spot]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create [ord::get_db_block] scan_link_net$number]
  [$buffer findITerm X] connect $net
  return $net
}

# Unloaded buffers and tie cells
proc remove_dead_drivers { nets } {
  set removed 0
  while { $nets ne {} } {
    set nets [lassign $nets net]
    if { [$net getBTerms] ne {} } {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if { $loaded } {
      continue
    }
    foreach driver $drivers {
      set master [[$driver getMaster] getName]
      if { [$driver isDoNotTouch] || !([passes_signal $driver] || [string match *__conb_* $master]) } {
        continue
      }
      if { [output_nets $driver] ne [list $net] } {
        continue
      }
      set input [pin_of $driver INPUT]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        lappend nets [$input getNet]
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    if { [$net getITerms] eq {} } {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

set block [ord::get_db_block]
if { [$block findInst scan_in_buffer0] ne "NULL" } {
  error "The scan chains are stitched already."
}

# SCAN FLOPS BY CLOCK
# Spare flops stay out of the chains: their inputs are tied until an ECO uses them.
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![regexp {__se?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set port [clock_port $inst]
  if { ![dict exists $domains $port] } {
    error "Scan flop [$inst getName] is clocked from '$port', not clk or ring_clk."
  }
  dict lappend domains $port [list $inst {*}[centre $inst]]
}

# CHAIN ORDER
# Seven bands of equal count from west to east, one chain each, keep the core clock's chains
# balanced and apart.
set bands {}
set flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $flops]
for { set band 0 } { $band < 7 } { incr band } {
  lappend bands [lrange $flops [expr { $band * $count / 7 }] [expr { ($band + 1) * $count / 7 - 1 }]]
}
lappend bands [dict get $domains ring_clk]

# Chains from their scan_in pins
set chains {}
set index 0
foreach band $bands {
  lappend chains [nearest_order $band {*}[centre [$block findBTerm scan_in\[$index\]]]]
  incr index
}

# Keep synchronizer first stages off both ends of a chain, since a chain that ends on one fails
# the crossing check: the nearest other flop takes the end.
set index 0
foreach chain $chains {
  set last [expr { [llength $chain] - 1 }]
  while { $last > 0 && [first_stage [lindex $chain $last 0]] } {
    incr last -1
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  set first 0
  while { $first < [llength $chain] - 2 && [first_stage [lindex $chain $first 0]] } {
    incr first
  }
  lset chains $index [concat [list [lindex $chain $first]] [lreplace $chain $first $first]]
  incr index
}

# STITCHING
# New cells take names that end in a number, as the flow's repairs do, so that the floorplan
# check leaves them out of the starting utilization. A link longer than 50 um starts at a buffer
# beside its driver, so that its wire does not load a functional output.
set isolation_distance [ord::microns_to_dbu 50]
set links 0
set old_nets {}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set buffer [add_cell scan_in_buffer$index sky130_fd_sc_hd__buf_4 {*}[centre $scan_in]]
  set previous [odb::dbNet_create $block scan_in_net$index]
  if { [$scan_in getNet] eq "NULL" } {
    $scan_in connect [odb::dbNet_create $block scan_in\[$index\]]
  }
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm X] connect $previous

  # Links in order
  set wire 0
  set previous_spot {}
  set synchronizers {}
  set position 0
  foreach flop $chain {
    lassign $flop inst x y
    if { $previous_spot ne {} } {
      set distance [expr { abs($x - [lindex $previous_spot 0]) + abs($y - [lindex $previous_spot 1]) }]
      set wire [expr { $wire + $distance }]
      if { $distance > $isolation_distance } {
        set previous [isolate $previous $previous_spot [incr links]]
      }
    }
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] ne "NULL" } {
      lappend old_nets [$scan_data getNet]
      $scan_data disconnect
    }
    $scan_data connect $previous

    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
    set previous_spot [list $x $y]
    if { [first_stage $inst] } {
      lappend synchronizers $position
    }
    incr position
  }

  # Port buffer in place of the tie cell
  set scan_out [$block findBTerm scan_out\[$index\]]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [string match *__conb_* [[$tie getMaster] getName]] && [output_nets $tie] eq {} } {
        odb::dbInst_destroy $tie
      }
    }
  }
  lassign [centre $scan_out] x y
  if { abs($x - [lindex $previous_spot 0]) + abs($y - [lindex $previous_spot 1]) > $isolation_distance } {
    set previous [isolate $previous $previous_spot [incr links]]
  }
  set buffer [add_cell scan_out_buffer$index sky130_fd_sc_hd__buf_4 $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  puts [format "Scan chain %d on %s: %d flops, %.0f um between flops, synchronizer first stages at %s." \
    $index [clock_port [lindex $chain 0 0]] [llength $chain] [ord::dbu_to_microns $wire] \
    [expr { $synchronizers eq {} ? "none" : [join $synchronizers {, }] }]]
  incr index
}

# Leftovers
set removed [remove_dead_drivers [lsort -unique $old_nets]]
puts "Scan links: $links buffered, $removed cells left without load removed."

# SCAN ENABLE TREE
# The placer's own buffering of scan_en is taken down and the net is rebuilt from clusters: at most
# 32 scan enables within 300 um (width plus height) on a leaf buffer, at most 6 buffers on a
# branch, and repeaters every 600 um on longer branches, which keeps the slew under 0.7 ns.
set root_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_cells {}
set pending [list $root_net 0]
while { $pending ne {} } {
  set pending [lassign $pending net inversions]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [passes_signal $inst] } {
      lappend old_cells $inst
      set inverted [expr { [string match *inv* [[$inst getMaster] getName]] ? 1 : 0 }]
      lappend pending [[pin_of $inst OUTPUT] getNet] [expr { $inversions + $inverted }]
    } elseif { $inversions % 2 } {
      error "[$inst getName] takes scan_en inverted."
    } else {
      lappend sinks [list $iterm {*}[centre $inst]]
    }
  }
}
foreach inst $old_cells {
  set net [[pin_of $inst OUTPUT] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
puts "Scan enable: took down [llength $old_cells] buffers and inverters, [llength $sinks] loads."

# Leaves, branches and root

set ::scan_en_buffers 0
set leaves [split_groups $sinks [expr { ([llength $sinks] + 31) / 32 }] [ord::microns_to_dbu 300]]
set sinks [lmap group $leaves { drive_group $group sky130_fd_sc_hd__buf_8 0 }]
set levels 1
while { [llength $sinks] > 6 } {
  set groups [split_groups $sinks [expr { ([llength $sinks] + 5) / 6 }] 0]
  set sinks [lmap group $groups { drive_group $group sky130_fd_sc_hd__buf_16 [ord::microns_to_dbu 600] }]
  incr levels
}
set root [drive_group $sinks sky130_fd_sc_hd__buf_16 [ord::microns_to_dbu 600] \
  [centre [$block findBTerm scan_en]]]
[lindex $root 0] connect $root_net
puts "Scan enable: $::scan_en_buffers buffers, [llength $leaves] of them on the leaves, [expr { $levels + 1 }] levels\
 from the port, repeaters on branches over 600 um."

global_connect

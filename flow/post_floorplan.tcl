# Legal place nearest to x y (dbu) for a master: on a row, on the site grid,
# clear of every cell in taken (row y -> list of x spans) by padding sites on
# both sides. Returns x y orient, or nothing within 40 um.
proc free_spot { master x y rows taken_name { padding 0 } } {
  upvar $taken_name taken
  set width [$master getWidth]
  set best {}
  set best_distance [ord::microns_to_dbu 40]
  foreach row $rows {
    lassign $row row_y row_left row_right orient site_width row_height
    set dy [expr { abs($row_y + $row_height / 2 - $y) }]
    if { $dy >= $best_distance } {
      continue
    }
    set spans [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]
    set start [expr { $row_left + round(($x - $width / 2 - $row_left) / double($site_width)) * $site_width }]
    set gap [expr { $padding * $site_width }]
    for { set step 0 } { $step * $site_width < $best_distance } { incr step } {
      foreach left [list [expr { $start + $step * $site_width }] [expr { $start - $step * $site_width }]] {
        if { $left < $row_left + $gap || $left + $width + $gap > $row_right } {
          continue
        }
        set clear 1
        foreach span $spans {
          if { $left - $gap < [lindex $span 1] && $left + $width + $gap > [lindex $span 0] } {
            set clear 0
            break
          }
        }
        set distance [expr { hypot($left + $width / 2 - $x, $dy) }]
        if { $clear && $distance < $best_distance } {
          set best [list $left $row_y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Make an instance at the nearest free spot to x y (dbu) and fix it there.
proc place_new_cell { name master_name x y rows taken_name { padding 0 } } {
  upvar $taken_name taken
  set master [[ord::get_db] findMaster $master_name]
  set spot [free_spot $master $x $y $rows taken $padding]
  if { $spot eq {} } {
    error "No free row space for $name near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]."
  }
  lassign $spot left row_y orient
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  set gap [expr { $padding * [[$master getSite] getWidth] }]
  dict lappend taken $row_y [list [expr { $left - $gap }] [expr { $left + [$master getWidth] + $gap }]]
  return $inst
}

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop becomes its scan twin (the master with an s in front, same
# drive). The twin has two more pins, so the instance is made again under its
# own name. Scan enable comes from scan_en, and the scan input takes the flop's
# own output until the chains are stitched, so the swap changes no function
# and needs no tie cells.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> flop] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if { $scan_master eq "NULL" } {
    error "Flop [$inst getName] ($flop) has no scan twin."
  }
  set name [$inst getName]
  set module [$inst getModule]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  foreach output {Q Q_N} {
    set iterm [$inst findITerm $output]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      [$inst findITerm SCD] connect [$iterm getNet]
      break
    }
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops."

# FREE ROW SPACE
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![$inst isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    if { ![$inst isPlaced] } {
      error "Macro [$inst getName] is not placed yet."
    }
    lappend srams $inst
  }
}

# SRAM PIN DRIVERS
# The kit's view limits the slew at addr0, addr1 and wmask0 to 40 ps, which
# only a buf_12 next to the pin comes near at ss (review B3). Each such pin
# gets its own buf_12 on the nearest free site outside the keep-out.
set farthest 0.0
foreach sram $srams {
  set macro [string map {\\ {} [ {} ] {} . _} [$sram getName]]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(addr[01]|wmask0)\[([0-9]+)\]$} $pin -> bus bit] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set name ${macro}_${bus}_${bit}_driver
    set buffer [place_new_cell $name sky130_fd_sc_hd__buf_12 $x $y $rows taken]
    set driven [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $driven
    [$buffer findITerm X] connect $driven
    $buffer setDoNotTouch 1

    # Mirror the buffer if that brings its output nearer the pin.
    $buffer setPlacementStatus PLACED
    set distances {}
    foreach orient [list [$buffer getOrient] [dict get {R0 MY MY R0 MX R180 R180 MX} [$buffer getOrient]]] {
      set corner [list [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]
      $buffer setOrient $orient
      $buffer setLocation {*}$corner
      set output [[$buffer findITerm X] getBBox]
      lappend distances [expr { round(hypot(([$output xMin] + [$output xMax]) / 2 - $x,
        ([$output yMin] + [$output yMax]) / 2 - $y)) }] $orient
    }
    lassign [lsort -integer -stride 2 $distances] distance orient
    set corner [list [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]
    $buffer setOrient $orient
    $buffer setLocation {*}$corner
    $buffer setPlacementStatus FIRM
    set farthest [expr { max($farthest, [ord::dbu_to_microns $distance]) }]
  }
}
puts [format "SRAM pin drivers placed, the farthest output %.1f um from its pin." $farthest]

# SPARE CELLS
# Revision B adds a clamp on each lane's write register and one control bit.
# A group of spare gates and one scan flop stands halfway along each column gap
# of a quad, where the write data runs to the macros, and a group with two
# flops stands in the central column by the ring pins, where the control
# register is loaded. Inputs are tied low. Gates are dont_touch; flops are
# not, because a dont_touch flop stops the clock tree builder.
set lane_group {mux2_2 mux2_2 nand2_2 nor2_2 inv_2 xnor2_2 a21oi_2 o21ai_2 sdfrtp_1}
set control_group {mux2_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 sdfrtp_1 sdfrtp_1}

set groups {}
set quads [dict create]
foreach sram $srams {
  if { [regexp {^g_lane\[([0-9]+)\][./]u_lane} [string map {\\ {}} [$sram getName]] -> lane] } {
    dict lappend quads $lane $sram
  }
}
dict for {lane quad} $quads {
  set middle 0
  foreach sram $quad {
    set middle [expr { $middle + [[$sram getBBox] yMin] / [llength $quad] }]
  }
  foreach west $quad {
    foreach east $quad {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      if { [$west_box yMin] == [$east_box yMin] && [$west_box xMax] < [$east_box xMin] } {
        set half [expr { [$west_box yMin] > $middle ? "upper" : "lower" }]
        lappend groups lane${lane}_$half $lane_group \
          [expr { ([$west_box xMax] + [$east_box xMin]) / 2 }] \
          [expr { ([$west_box yMin] + [$west_box yMax]) / 2 }]
      }
    }
  }
}

set ring_x {}
foreach bterm [$block getBTerms] {
  if { [string match ring_* [$bterm getName]] } {
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      error "Port [$bterm getName] is not placed yet."
    }
    set box [$bterm getBBox]
    lappend ring_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set column_west 0
foreach quad [dict values $quads] {
  foreach sram $quad {
    set column_west [expr { max($column_west, [[$sram getBBox] xMax]) }]
  }
}
set x [expr { max(round([tcl::mathop::+ {*}$ring_x] / double([llength $ring_x])),
  $column_west + [ord::microns_to_dbu 40]) }]
set y [expr { [[$block getCoreArea] yMin] + [ord::microns_to_dbu 50] }]
lappend groups control $control_group $x $y

foreach {group cells x y} $groups {
  set tie [place_new_cell spare_${group}_tie sky130_fd_sc_hd__conb_1 $x $y $rows taken 1]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm LO] connect $low
  $tie setDoNotTouch 1
  set index 0
  foreach cell $cells {
    set spare [place_new_cell spare_${group}_$index sky130_fd_sc_hd__$cell $x $y $rows taken]
    foreach iterm [$spare getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
        $iterm connect $low
      }
    }
    if { ![string match *df* $cell] } {
      $spare setDoNotTouch 1
    }
    incr index
  }
  puts "Spare group $group at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]: [llength $cells] cells."
}

# LOAD
read_db $::env(ODB)
set output $::env(POOL_RESULTS)
file mkdir $output
source [file join [file dirname [info script]] revb_place.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set um [ord::microns_to_dbu 1]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { instances } {
  set x 0.0
  set y 0.0
  foreach inst $instances {
    lassign [centre_of $inst] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  set count [llength $instances]
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

proc is_flop { inst } {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# The register that drives a net, through buffers and inverters.
proc driving_flop { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
      return $inst
    }
    if { ![is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The cells that a net reaches past its buffers and inverters.
proc loads_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { hypot($ax - $bx, $ay - $by) }]
}

# MAKE-UP
set register_cells {sdfrtp_1 sdfrtp_1 mux2_2 mux2_2 mux2_2 mux2_2 nand2_2 nand2_2 nand2_2 nor2_2 nor2_2 nor2_2
  inv_2 inv_2 inv_2 xnor2_2 a21oi_2 o21ai_2 buf_4}
set logic_cells {sdfrtp_1 sdfrtp_1 mux2_2 mux2_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 xnor2_2 xnor2_2
  a21oi_2 a21oi_2 o21ai_2 o21ai_2 buf_4}
set grid_cells {sdfrtp_1 mux2_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 a21oi_2 buf_4 buf_4}

# LOGIC
set return_registers {}
set address_registers {}
set result_registers {}
set descriptor_registers {}
set fields [dict create]
foreach inst [$block getInsts] {
  if { ![is_flop $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  set name [plain_name $inst]
  if { [string match {u_ring.return_data\[*} $name] } {
    lappend return_registers $inst
  } elseif { [string match {u_ring.buffer_address\[*} $name] } {
    lappend address_registers $inst
  } elseif { [regexp {^g_lane\[([0-9]+)\]\.u_lane\.s6_([a-z0-9]+)\[} $name -> lane field] } {
    dict lappend fields "$lane $field" $inst
  }
}

set decode {}
foreach register $address_registers {
  lappend decode {*}[loads_of [[$register findITerm Q] getNet]]
}
foreach bterm [$block getBTerms] {
  if { [string match result_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
    set register [driving_flop [$bterm getNet]]
    if { $register ne "" } {
      lappend result_registers $register
    }
  } elseif { [string match desc_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" } {
    foreach load [loads_of [$bterm getNet]] {
      if { [is_flop $load] } {
        lappend descriptor_registers $load
      }
    }
  }
}
foreach { label list } [list "return registers" $return_registers "register decode" $decode \
    "result registers" $result_registers "descriptor registers" $descriptor_registers] {
  if { [llength $list] == 0 } {
    error "No $label found."
  }
}

# GROUPS
# Each group is {name make-up x y}. The register group stands at the mean of the return
# registers, the register decode and the drivers of each decode net that the command-lost flag
# takes, each taken as one point. The start strobes come from weak gates, whose spares must stand
# close to them.
source $::env(REGISTER_NETS)
set points [list [centroid [lsort -unique $return_registers]] [centroid [lsort -unique $decode]]]
foreach key {command_address busy write start_record start_snapshot identity_address} {
  set names [lmap { name polarity } $eco_net($key) { set name }]
  if { [llength $names] == 0 } {
    set names $eco_parts($key)
  }
  set drivers {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      error "Net $name of $key has no driver."
    }
    lappend drivers [[$net getFirstOutput] getInst]
  }
  lappend points [centroid $drivers]
}
set register_x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])) }]
set register_y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]

# A decode net that only a gate of drive 1 carries can take little more load, so a nor2 of the
# register group stands beside its driver instead.
set satellites {}
foreach key {command_address busy write start_record start_snapshot identity_address} {
  set weak {}
  foreach { name polarity } $eco_net($key) {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    if { [is_buffer $driver] || ![regexp {_1$} [[$driver getMaster] getName]] } {
      set weak {}
      break
    }
    lappend weak $driver
  }
  if { [llength $weak] > 0 } {
    lassign [centroid $weak] x y
    lappend satellites [list nor2_2 $x $y]
    set register_cells [lreplace $register_cells [lsearch $register_cells nor2_2] [lsearch $register_cells nor2_2]]
    puts [format "Register group: a nor2 beside %s's driver at %.0f %.0f um" $key \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set groups [list [list register $register_cells $register_x $register_y $satellites]]

# Fields of a lane's write register within 200 um of each other share a group, named after the
# first field in it.
set share [expr { 200 * $um }]
set lanes [lsort -unique -integer [lmap key [dict keys $fields] { lindex $key 0 }]]
foreach lane $lanes {
  set clusters {}
  foreach key [lsort -index 1 [lsearch -all -inline -index 0 [dict keys $fields] $lane]] {
    set field [lindex $key 1]
    set registers [dict get $fields $key]
    if { [llength $registers] < 8 } {
      continue
    }
    set point [centroid $registers]
    set best -1
    set best_distance $share
    for { set index 0 } { $index < [llength $clusters] } { incr index } {
      set here [distance $point [lrange [lindex $clusters $index] 1 2]]
      if { $here < $best_distance } {
        set best $index
        set best_distance $here
      }
    }
    if { $best < 0 } {
      lappend clusters [list $field {*}$point 1]
    } else {
      lassign [lindex $clusters $best] first x y count
      set x [expr { round(($x * $count + [lindex $point 0]) / ($count + 1.0)) }]
      set y [expr { round(($y * $count + [lindex $point 1]) / ($count + 1.0)) }]
      lset clusters $best [list $first $x $y [expr { $count + 1 }]]
    }
  }
  foreach cluster $clusters {
    lassign $cluster first x y
    lappend groups [list lane${lane}_$first $logic_cells $x $y]
  }
}
lappend groups [list result $logic_cells {*}[centroid [lsort -unique $result_registers]]]
lappend groups [list descriptor $logic_cells {*}[centroid [lsort -unique $descriptor_registers]]]

# The grid's points that fall on a macro move just outside its keep-out, to the nearest side.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set clearance [expr { 20 * $um }]
set core [$block getCoreArea]
set pitch [expr { 400 * $um }]
for { set j 0 } { [$core yMin] + ($j + 0.5) * $pitch < [$core yMax] } { incr j } {
  for { set i 0 } { [$core xMin] + ($i + 0.5) * $pitch < [$core xMax] } { incr i } {
    set x [expr { round([$core xMin] + ($i + 0.5) * $pitch) }]
    set y [expr { round([$core yMin] + ($j + 0.5) * $pitch) }]
    foreach box $macros {
      if { $x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
           $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance } {
        set moves [list [list [expr { [$box xMin] - $clearance }] $y] [list [expr { [$box xMax] + $clearance }] $y] \
          [list $x [expr { [$box yMin] - $clearance }]] [list $x [expr { [$box yMax] + $clearance }]]]
        set best ""
        foreach move $moves {
          lassign $move mx my
          if { $mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax] } {
            continue
          }
          if { $best eq "" || [distance $move [list $x $y]] < [distance $best [list $x $y]] } {
            set best $move
          }
        }
        lassign $best x y
      }
    }
    set near 0
    foreach group $groups {
      if { [distance [list $x $y] [lrange $group 2 3]] < $share } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend groups [list grid${i}_$j $grid_cells $x $y]
    }
  }
}

# HELD METAL
# A spare may stand only where each of its input pins can be reached from above with every other
# wire held: some point of the pin must leave room for a met1 pad and a via to met2. Held met1
# and met2 shapes near the groups are filed in 2 um buckets, widened by the pad and the spacing.
set reach [expr { 240 * $um }]
set area [dict create]
set coarse [expr { 50 * $um }]
foreach group $groups {
  lassign $group name cells x y
  for { set i [expr { ($x - 2 * $reach) / $coarse }] } { $i <= ($x + 2 * $reach) / $coarse } { incr i } {
    for { set j [expr { ($y - 2 * $reach) / $coarse }] } { $j <= ($y + 2 * $reach) / $coarse } { incr j } {
      dict set area "$i $j" 1
    }
  }
}

set bucket [expr { 2 * $um }]
set widen [dict create met1 [expr { round(0.31 * $um) }] met2 [expr { round(0.29 * $um) }]]
set held [dict create]
proc file_shape { layer x1 y1 x2 y2 } {
  if { ![dict exists $::area "[expr { $x1 / $::coarse }] [expr { $y1 / $::coarse }]"] } {
    return 0
  }
  set margin [dict get $::widen $layer]
  set box [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
  for { set i [expr { [lindex $box 0] / $::bucket }] } { $i <= [lindex $box 2] / $::bucket } { incr i } {
    for { set j [expr { [lindex $box 1] / $::bucket }] } { $j <= [lindex $box 3] / $::bucket } { incr j } {
      dict lappend ::held "$layer $i $j" $box
    }
  }
  if { $layer eq "met1" } {
    for { set i [expr { $x1 / $::bucket }] } { $i <= $x2 / $::bucket } { incr i } {
      for { set j [expr { $y1 / $::bucket }] } { $j <= $y2 / $::bucket } { incr j } {
        dict lappend ::held "shape $i $j" [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return 1
}

set tech [$db getTech]
set layers [dict create [$tech findLayer met1] met1 [$tech findLayer met2] met2]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [via_of $shape]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if { [dict exists $layers $layer] } {
            incr held_shapes [file_shape [dict get $layers $layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      } elseif { [dict exists $layers [$shape getTechLayer]] } {
        incr held_shapes [file_shape [dict get $layers [$shape getTechLayer]] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach sbox [$special getWires] {
      if { ![$sbox isVia] && [dict exists $layers [$sbox getTechLayer]] } {
        incr held_shapes [file_shape [dict get $layers [$sbox getTechLayer]] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
puts "Held met1 and met2 shapes near the groups: $held_shapes"

set access_layers {met1}
proc reachable { x y } {
  foreach layer $::access_layers {
    set key "$layer [expr { $x / $::bucket }] [expr { $y / $::bucket }]"
    if { ![dict exists $::held $key] } {
      continue
    }
    foreach box [dict get $::held $key] {
      lassign $box x1 y1 x2 y2
      if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
        return 0
      }
    }
  }
  return 1
}

# Points along each input pin's li1 shapes, from the cell's origin, for each row orientation.
proc pin_points { master orient } {
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set points {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "li1" } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        for { set y [expr { [$box yMin] + 85 }] } { $y <= [$box yMax] - 85 } { incr y 170 } {
          lappend points [list $x [expr { $orient eq "MX" ? $height - $y : $y }]]
        }
      }
    }
    lappend pins $points
  }
  return $pins
}

# The cell's own met1, its rails aside, must keep the met1 spacing from every held shape.
proc metal_boxes { master orient } {
  set height [$master getHeight]
  set boxes {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  lappend shapes {*}[$master getObstructions]
  foreach box $shapes {
    if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met1" } {
      continue
    }
    set y1 [$box yMin]
    set y2 [$box yMax]
    if { $orient eq "MX" } {
      lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
    }
    lappend boxes [list [$box xMin] $y1 [$box xMax] $y2]
  }
  return $boxes
}

set metal_spacing [expr { round(0.14 * $um) }]
proc metal_clear { x1 y1 x2 y2 } {
  return [expr { ![overlaps_filed $::held "shape " $::bucket [expr { $x1 - $::metal_spacing }] \
    [expr { $y1 - $::metal_spacing }] [expr { $x2 + $::metal_spacing }] [expr { $y2 + $::metal_spacing }]] }]
}

# ROWS
# Cut rows share a height, so each is filed by its bottom.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $area "[expr { [$box xMin] / $coarse }] [expr { [$box yMin] / $coarse }]"] } {
    continue
  }
  dict for { bottom list } $rows {
    if { $bottom >= [$box yMin] && $bottom < [$box yMax] } {
      dict lappend occupied $bottom [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_span { bottom x1 x2 } {
  if { [dict exists $::occupied $bottom] } {
    foreach span [dict get $::occupied $bottom] {
      lassign $span a b
      if { $x1 < $b && $x2 > $a } {
        return 0
      }
    }
  }
  return 1
}

# SITES
# Candidate places of a group, nearest its target first: a row within reach and a cell centre.
proc candidates { x y } {
  set found {}
  dict for { bottom list } $::rows {
    set centre_y [expr { $bottom + $::row_height / 2 }]
    if { abs($centre_y - $y) > $::reach } {
      continue
    }
    foreach row $list {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set low [expr { max([$box xMin], $x - $::reach) }]
      set high [expr { min([$box xMax], $x + $::reach) }]
      for { set centre [expr { $low - ($low - [$box xMin]) % $site }] } { $centre <= $high } { incr centre $site } {
        lappend found [list [expr { abs($centre - $x) + abs($centre_y - $y) }] $row $centre]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# EARLIER ROUNDS
# A spare is not placed again where an earlier round's router found no access point to one of
# its pins, or left a violation between the held wires and the spare or its tie net. Such a
# violation is put on the spare of its group nearest to it.
set avoid [dict create]
set avoid_file $output/avoid.txt
if { [file exists $avoid_file] } {
  set file [open $avoid_file]
  foreach line [split [string trim [read $file]] \n] {
    dict set avoid $line 1
  }
  close $file
}
if { [file exists $output/placed.txt] } {
  set previous [dict create]
  set file [open $output/placed.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name x y width height
    dict set previous $name [list $x $y $width $height]
  }
  close $file
  set blamed {}
  if { [file exists $output/route.log] } {
    set file [open $output/route.log]
    foreach name [regexp -all -inline {No access point for ([^/ ]+)/} [read $file]] {
      if { [dict exists $previous $name] } {
        lappend blamed $name
      }
    }
    close $file
  }
  if { [file exists $output/route_drc.rpt] } {
    set file [open $output/route_drc.rpt]
    set sources {}
    foreach line [split [read $file] \n] {
      if { [regexp {srcs: (.*)} $line -> sources] } {
        continue
      }
      if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
        continue
      }
      set at [list [expr { ($x1 + $x2) / 2 * $um }] [expr { ($y1 + $y2) / 2 * $um }]]
      foreach source $sources {
        if { [regexp {^inst:(spare_\S+)$} $source -> name] && [dict exists $previous $name] } {
          lappend blamed $name
        } elseif { [regexp {^net:(spare_\S+)_low$} $source -> group] } {
          set best ""
          set best_distance 1e18
          dict for { name place } $previous {
            if { ![regexp "^${group}_(tie|\[0-9\]+)\$" $name] } {
              continue
            }
            lassign $place x y width height
            set here [distance $at [list [expr { $x + $width / 2 }] [expr { $y + $height / 2 }]]]
            if { $here < $best_distance } {
              set best $name
              set best_distance $here
            }
          }
          if { $best ne "" } {
            lappend blamed $best
          }
        }
      }
    }
    close $file
  }
  set file [open $avoid_file a]
  foreach name [lsort -unique $blamed] {
    lassign [dict get $previous $name] x y
    dict set avoid "$name $x $y" 1
    puts $file "$name $x $y"
  }
  close $file
  puts "Spares placed again: [llength [lsort -unique $blamed]]"
}

proc best_site { name master candidates } {
  set width [$master getWidth]
  foreach candidate $candidates {
    lassign $candidate cost row centre
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set place [expr { $centre - (($width / 2) / $site) * $site }]
    if { $place < [$box xMin] || $place + $width > [$box xMax] || ![free_span [$box yMin] $place [expr { $place + $width }]] } {
      continue
    }
    if { [dict exists $::avoid "$name $place [$box yMin]"] } {
      continue
    }
    set orient [$row getOrient]
    set ok 1
    foreach metal [metal_boxes $master $orient] {
      lassign $metal x1 y1 x2 y2
      if { ![metal_clear [expr { $place + $x1 }] [expr { [$box yMin] + $y1 }] [expr { $place + $x2 }] [expr { [$box yMin] + $y2 }]] } {
        set ok 0
        break
      }
    }
    foreach points [pin_points $master $orient] {
      set pin_ok 0
      foreach point $points {
        lassign $point px py
        if { [reachable [expr { $place + $px }] [expr { [$box yMin] + $py }]] } {
          set pin_ok 1
          break
        }
      }
      if { !$pin_ok } {
        set ok 0
        break
      }
    }
    if { $ok } {
      return [list $row $place]
    }
  }
  return ""
}

# PLACE
# The tie takes the place nearest the target and the widest cells come next. A grid point
# with no room for its whole group within reach is left out.
remove_fillers
set added {}
set tie_nets {}
set kinds [dict create]
set placed_groups 0
foreach group $groups {
  lassign $group name cells x y
  set masters [lsort -command { apply { { a b } { expr { [$b getWidth] - [$a getWidth] } } } } \
    [lmap cell $cells { $db findMaster sky130_fd_sc_hd__$cell }]]
  set places [candidates $x $y]
  set wanted [list [$db findMaster sky130_fd_sc_hd__conb_1] $places]
  foreach master $masters {
    lappend wanted $master $places
  }
  foreach satellite [lindex $group 4] {
    lassign $satellite kind satellite_x satellite_y
    lappend wanted [$db findMaster sky130_fd_sc_hd__$kind] [candidates $satellite_x $satellite_y]
  }
  set kept $occupied
  set sites {}
  set index 0
  foreach { master candidates } $wanted {
    set inst_name [expr { $index == 0 ? "spare_${name}_tie" : "spare_${name}_[expr { $index - 1 }]" }]
    set site [best_site $inst_name $master $candidates]
    if { $site eq "" } {
      break
    }
    lassign $site row place
    dict lappend occupied [[$row getBBox] yMin] [list $place [expr { $place + [$master getWidth] }]]
    lappend sites $inst_name $master $row $place
    incr index
  }
  if { [llength $sites] < 2 * [llength $wanted] } {
    set occupied $kept
    if { [string match grid* $name] } {
      puts "Group $name left out: no room within [ord::dbu_to_microns $reach] um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      continue
    }
    error "Group $name: no room within [ord::dbu_to_microns $reach] um."
  }

  set net [odb::dbNet_create $block spare_${name}_low]
  lappend tie_nets $net
  set farthest 0
  foreach { inst_name master row place } $sites {
    set cell [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $place [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    if { $cell eq "conb_1" } {
      [$inst findITerm LO] connect $net
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
          $iterm connect $net
        }
      }
      dict incr kinds $cell
    }
    $inst setDoNotTouch 1
    lappend added $inst
    lassign [centre_of $inst] cx cy
    set farthest [expr { max($farthest, abs($cx - $x) + abs($cy - $y)) }]
  }
  incr placed_groups
  puts [format "Group %-16s at %5.0f %5.0f um: %2d cells and a tie, the farthest %3.0f um from the target" \
    $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr { [llength $sites] / 4 - 1 }] [ord::dbu_to_microns $farthest]]
}
set spares [expr { [llength $added] - $placed_groups }]
puts "Pool: $placed_groups groups, $spares spares and $placed_groups ties"
puts "Kinds: [join [lmap { kind count } [lsort -stride 2 $kinds] { string cat "$count $kind" }] {, }]"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# WRITE
# The route step routes the tie nets alone, with every other wire held.
set file [open $output/changed_nets.txt w]
foreach net $tie_nets {
  puts $file [$net getName]
}
close $file
set file [open $output/added_cells.txt w]
set places [open $output/placed.txt w]
foreach inst $added {
  puts $file [$inst getName]
  set box [$inst getBBox]
  puts $places "[$inst getName] [$box xMin] [$box yMin] [$box dx] [$box dy]"
}
close $file
close $places
write_def $output/pool_patched.def

# LOAD
# This session starts from the patched DEF, since the router stops on the database at this step.
source [file join [file dirname [info script]] revb_place.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PATCHED_DEF)
set_thread_count 4
set output $::env(ECO_RESULTS)
set route_options [expr { [info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : "" }]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# LONG NETS
# Round the held nets, some long changed nets went two to four times their span (a stored value
# 3.5 mm for 0.8 mm, the clamp enable 4.5 mm for 2.0 mm) and broke the slew limit. A changed net
# whose pins span over ECO_BOUND_SPAN um (100 where it is not given) may be at most a quarter
# longer than its span plus 50 um. Held to met3 and met4 as well, such nets needed 123 antenna
# diodes. The slew mends bound every net they change, since a short net too can go round the
# held wires far enough to break the slew limit. The rule comes from the hook that
# ECO_ROUTE_HOOK names.
set bound_span [expr { [info exists ::env(ECO_BOUND_SPAN)] && $::env(ECO_BOUND_SPAN) ne "" ? $::env(ECO_BOUND_SPAN) : 100 }]
source $::env(ECO_ROUTE_HOOK)
set long_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "Changed net $name is not in the design."
  }
  if { [$net getSigType] eq "CLOCK" } {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if { [llength $boxes] < 2 } {
    continue
  }
  set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
  foreach box $boxes {
    set x1 [expr { min($x1, ([$box xMin] + [$box xMax]) / 2.0) }]
    set x2 [expr { max($x2, ([$box xMin] + [$box xMax]) / 2.0) }]
    set y1 [expr { min($y1, ([$box yMin] + [$box yMax]) / 2.0) }]
    set y2 [expr { max($y2, ([$box yMin] + [$box yMax]) / 2.0) }]
  }
  set span [ord::dbu_to_microns [expr { int($x2 - $x1 + $y2 - $y1) }]]
  if { $span > $bound_span } {
    lappend long_nets [list $name [expr { int(1.25 * $span + 50) }]]
  }
}
eco_route_long_nets $long_nets
puts "Long nets with a greatest length: [llength $long_nets]"

# FREED NETS
# Wires of other nets over a new cell, up to met2, would shut its pins in. Those nets stay
# regular, so that the router may move them to reach the pins. Clock nets are never freed.
set margin [ord::microns_to_dbu 1.5]
set bucket [ord::microns_to_dbu 10]
set boxes [dict create]

# An area {x1 y1 x2 y2} whose nets are freed, filed under each bucket that it touches.
proc free_area { area } {
  lassign $area x1 y1 x2 y2
  for { set i [expr { $x1 / $::bucket }] } { $i <= $x2 / $::bucket } { incr i } {
    for { set j [expr { $y1 / $::bucket }] } { $j <= $y2 / $::bucket } { incr j } {
      dict lappend ::boxes "$i $j" $area
    }
  }
}

set file [open $::env(ADDED_CELLS)]
foreach name [split [string trim [read $file]] \n] {
  set box [[$block findInst $name] getBBox]
  free_area [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}
close $file
# So is the area within 10 um of each violation that an earlier round left.
if { [info exists ::env(EXTRA_FREE_BOXES)] && [file exists $::env(EXTRA_FREE_BOXES)] } {
  set file [open $::env(EXTRA_FREE_BOXES)]
  set around [ord::microns_to_dbu 10]
  foreach line [split [string trim [read $file]] \n] {
    if { ![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      error "Unparsed violation box: $line"
    }
    free_area [list [expr { [ord::microns_to_dbu $x1] - $around }] [expr { [ord::microns_to_dbu $y1] - $around }] \
      [expr { [ord::microns_to_dbu $x2] + $around }] [expr { [ord::microns_to_dbu $y2] + $around }]]
  }
  close $file
}

proc covers_new_cell { x1 y1 x2 y2 } {
  return [overlaps_filed $::boxes "" $::bucket $x1 $y1 $x2 $y2]
}

# A stage that placed its cells clear of the held wires frees none.
set hold_all [expr { [info exists ::env(ECO_HOLD_ALL)] && $::env(ECO_HOLD_ALL) eq "1" }]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set freed {}
foreach net [$block getNets] {
  if { $hold_all || [$net isSpecial] || [dict exists $changed [$net getName]] || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set level [expr { $via eq "NULL" ? 1 : [[$via getBottomLayer] getRoutingLevel] }]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if { $level <= 3 && [covers_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
      lappend freed $net
      dict set changed [$net getName] 1
      break
    }
  }
}
# Nets that an earlier round left in a violation with a freed net are freed as well.
if { [info exists ::env(EXTRA_FREE_NETS)] && [file exists $::env(EXTRA_FREE_NETS)] } {
  set file [open $::env(EXTRA_FREE_NETS)]
  foreach name [lsort -unique [split [string trim [read $file]] \n]] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [dict exists $changed $name] || [$net getSigType] eq "CLOCK" || [$net isSpecial] } {
      continue
    }
    lappend freed $net
    dict set changed $name 1
  }
  close $file
}

set file [open $output/freed_nets.txt w]
foreach net $freed {
  puts $file [$net getName]
}
close $file
puts "Nets freed around new cells: [llength $freed]"

# CLOCK TRUNKS
# New wires on the tracks beside the clock spine in the central column added 44 fF to the root
# net and slowed the tree's upper levels by 60 to 80 ps, and the port budgets, which count from
# the mean clock arrival, moved with them. The free stretches of the tracks on either side of
# the tree's upper nets, three levels of buffers or more above the registers, are blocked on
# met2 to met4 for this session. Blocking them beside every net that drives clock buffers left
# 781 and then 532 router violations, against 166 and 5 without. Each strip is found here as
# {level layer horizontal across_low across_high along_low along_high} and cut round the shapes
# that stand on it, which are filed by bucket as the wires are held below.
proc clock_height { net } {
  if { [dict exists $::heights $net] } {
    return [dict get $::heights $net]
  }
  set height 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|dlybuf|dlygate)[0-9a-z]*_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set height [expr { max($height, 1 + [clock_height [$output getNet]]) }]
        }
      }
    }
  }
  dict set ::heights $net $height
  return $height
}
set heights [dict create]

proc strip_keys { strip } {
  lassign $strip level layer horizontal across_low across_high along_low along_high
  set keys {}
  for { set i [expr { $along_low / $::strip_bucket }] } { $i <= $along_high / $::strip_bucket } { incr i } {
    for { set j [expr { $across_low / $::strip_bucket }] } { $j <= $across_high / $::strip_bucket } { incr j } {
      lappend keys [expr { $horizontal ? "$level $i $j" : "$level $j $i" }]
    }
  }
  return $keys
}

proc side_block { layer horizontal across_low across_high along_low along_high } {
  if { $horizontal } {
    return [odb::dbObstruction_create $::block $layer $along_low $across_low $along_high $across_high]
  }
  return [odb::dbObstruction_create $::block $layer $across_low $along_low $across_high $along_high]
}

# A shape {x1 y1 x2 y2} on a routing level, filed where a strip may meet it.
set standing [dict create]
proc file_shape { level x1 y1 x2 y2 } {
  for { set i [expr { $x1 / $::strip_bucket }] } { $i <= $x2 / $::strip_bucket } { incr i } {
    for { set j [expr { $y1 / $::strip_bucket }] } { $j <= $y2 / $::strip_bucket } { incr j } {
      if { [dict exists $::strip_buckets "$level $i $j"] } {
        dict lappend ::standing "$level $i $j" [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc file_wire_shape { shape } {
  if { [$shape isVia] } {
    set via [via_of $shape]
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      file_shape [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  } else {
    file_shape [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}

set strips {}
set strip_buckets [dict create]
set strip_bucket [ord::microns_to_dbu 10]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]] } {
    continue
  }
  if { [clock_height $net] < 3 } {
    continue
  }
  $iterator begin [$net getWire]
  while { [$iterator next $shape] } {
    if { [$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < 2 } {
      continue
    }
    set layer [$shape getTechLayer]
    set gap [$layer getSpacing]
    set width [$layer getWidth]
    set horizontal [expr { [$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin] }]
    if { $horizontal } {
      set along [list [$shape xMin] [$shape xMax]]
      set sides [list [expr { [$shape yMax] + $gap }] [expr { [$shape yMin] - $gap - $width }]]
    } else {
      set along [list [$shape yMin] [$shape yMax]]
      set sides [list [expr { [$shape xMax] + $gap }] [expr { [$shape xMin] - $gap - $width }]]
    }
    foreach low $sides {
      set strip [list [$layer getRoutingLevel] $layer $horizontal $low [expr { $low + $width }] {*}$along]
      lappend strips $strip
      foreach key [strip_keys $strip] {
        dict set strip_buckets $key 1
      }
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    foreach level {2 3 4} {
      file_shape $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set levels [list [[$box getTechLayer] getRoutingLevel]]
      }
      foreach level $levels {
        file_shape $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# HELD NETS
# Every other routed net becomes special, its wiring copied shape by shape into special wires.
# The router then neither rips them up nor moves them, clock nets included.
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    file_wire_shape $shape
    if { [$shape isVia] } {
      set via [via_of $shape]
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "Nets held: [llength $held], nets to route or free: [dict size $changed]"

# The free stretches of each strip, at least 1 um long, held clear of the standing shapes by
# the layer's spacing.
set side_blocks {}
foreach strip $strips {
  lassign $strip level layer horizontal across_low across_high along_low along_high
  set gap [$layer getSpacing]
  set cuts {}
  foreach key [strip_keys $strip] {
    if { ![dict exists $standing $key] } {
      continue
    }
    foreach box [dict get $standing $key] {
      lassign $box x1 y1 x2 y2
      lassign [expr { $horizontal ? [list $y1 $y2 $x1 $x2] : [list $x1 $x2 $y1 $y2] }] c1 c2 a1 a2
      if { $c1 < $across_high + $gap && $c2 > $across_low - $gap && $a1 < $along_high + $gap && $a2 > $along_low - $gap } {
        lappend cuts [list [expr { $a1 - $gap }] [expr { $a2 + $gap }]]
      }
    }
  }
  set start $along_low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if { $cut_low - $start >= [ord::microns_to_dbu 1] } {
      lappend side_blocks [side_block $layer $horizontal $across_low $across_high $start $cut_low]
    }
    set start [expr { max($start, $cut_high) }]
  }
  if { $along_high - $start >= [ord::microns_to_dbu 1] } {
    lappend side_blocks [side_block $layer $horizontal $across_low $across_high $start $along_high]
  }
}
puts "Clock trunk side tracks blocked: [llength $side_blocks] stretches of [llength $strips] strips"

# ROUTE
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_report_file $output/route_congestion.rpt
detailed_route -output_drc $output/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options

# Long new nets can break the antenna rule again once they are routed in detail. Jumpers
# come first, since they add no cell, and only a third round may add diodes, unless the change
# is to the metal layers alone.
set diodes [expr { !([info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1") }]
for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
  if { $round < 3 || !$diodes } {
    repair_antennas -ratio_margin 30 -jumper_only
  } else {
    repair_antennas -ratio_margin 30
  }
  detailed_route -output_drc $output/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
}
check_antennas -report_file $output/antenna.rpt

# The blocked side tracks are not in the written layout, so a violation against one of them
# alone is left out of the report that the next round reads. The router keeps some at the
# ends and jogs of clock wires.
set file [open $output/route_drc.rpt]
set lines [split [read $file] \n]
close $file
set kept {}
set entry {}
foreach line [concat $lines [list "violation type:"]] {
  if { [string match "violation type:*" $line] } {
    if { [llength $entry] > 0 && ![string match "*obstruction:*" [join $entry]] } {
      lappend kept {*}$entry
    }
    set entry {}
  }
  if { $line ne "" } {
    lappend entry $line
  }
}
set file [open $output/route_drc.rpt w]
if { [llength $kept] > 0 } {
  puts $file [join $kept \n]
}
close $file
puts "Router violations against real shapes: [llength [lsearch -all $kept "violation type:*"]]"

# WRITE
# Only the changed and freed nets' wiring is taken from here. The held nets' copies go, since
# DEF can't carry some of their shapes as special wires, and so do the blocked side tracks.
foreach obstruction $side_blocks {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ROUTED_DEF)

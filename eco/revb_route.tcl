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
# whose pins span over 100 um may be at most a quarter longer than its span plus 50 um. Held to
# met3 and met4 as well, such nets needed 123 antenna diodes. The rule comes from the hook that
# ECO_ROUTE_HOOK names.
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
  if { $span > 100 } {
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

# WRITE
# Only the changed and freed nets' wiring is taken from here. The held nets' copies go, since
# DEF can't carry some of their shapes as special wires.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ROUTED_DEF)

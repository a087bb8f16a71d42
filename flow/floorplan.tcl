# Snap a macro to the site grid, rounding east, and to the row grid, then
# place it. Up to 15 um toward step (+1 up, -1 down), the first row is taken
# that puts the top edge 0.8 to 1.5 um above a multiple of 6.9 um, the global
# routing grid, where SRAM edges have routed clean on this kit. Returns the
# lower edge in core coordinates.
proc place_sram { inst x y orient step } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set height [[$inst getMaster] getHeight]
  set grid [ord::microns_to_dbu 6.9]

  set x_dbu [expr { [$core xMin] + int(ceil([ord::microns_to_dbu $x] / double([$site getWidth]))) * [$site getWidth] }]
  set nominal [expr { [$core yMin] + round([ord::microns_to_dbu $y] / double([$site getHeight])) * [$site getHeight] }]
  set y_dbu $nominal
  for { set shift 0 } { $shift <= [ord::microns_to_dbu 15] } { incr shift [$site getHeight] } {
    set candidate [expr { $nominal + $step * $shift }]
    set offset [ord::dbu_to_microns [expr { ($candidate + $height) % $grid }]]
    if { $offset >= 0.8 && $offset <= 1.5 } {
      set y_dbu $candidate
      break
    }
  }

  set location [list [ord::dbu_to_microns $x_dbu] [ord::dbu_to_microns $y_dbu]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set offset [ord::dbu_to_microns [expr { ($y_dbu + $height) % $grid }]]
  puts "Macro [$inst getName] $orient at $location, top edge $offset um above the routing grid"
  return [ord::dbu_to_microns [expr { $y_dbu - [$core yMin] }]]
}

proc box_microns { box } {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# MACROS BY ROLE
set block [ord::get_db_block]
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set state_pattern {^g_lane\[([0-9]+)\][./]u_lane[./]u_state[./]g_word\[([0-9]+)\][./]u_sram$}
set record_pattern {^g_lane\[([0-9]+)\][./]u_record[./]g_word\[([0-9]+)\][./]u_sram$}
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_name } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp $state_pattern $name -> lane word] } {
    set state($lane,$word) $inst
  } elseif { [regexp $record_pattern $name -> lane word] } {
    set record($lane,$word) $inst
  } else {
    error "Macro $name has no place in the floorplan."
  }
  lappend srams $inst
}
if { [array size state] != 8 || [array size record] != 4 } {
  error "Expected 8 state and 4 record macros, found [array size state] and [array size record]."
}

# SIZES
set master [[ord::get_db] findMaster $sram_name]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr { $core_right - $core_left }]
set core_height [expr { $core_top - $core_bottom }]

# STATE QUADS
# Upper rows are MX or R180 and lower rows R0 or MY, so that every dout1 edge
# faces the read band and every port-1 side edge faces the column gap. Lane 0
# hangs from the north write channel and lane 1 stands on the south one. Rows
# move only toward the middle band, so channels and read bands never shrink.
set west_channel 120.0
set column_gap 60.0
set read_band 200.0
set write_channel 40.0
set left_x $west_channel
set right_x [expr { $west_channel + $sram_width + $column_gap }]

set y [expr { $core_height - $write_channel - $sram_height }]
set lane0_upper [place_sram $state(0,0) $left_x $y MX -1]
place_sram $state(0,1) $right_x $lane0_upper R180 -1
set y [expr { $lane0_upper - $read_band - $sram_height }]
set lane0_lower [place_sram $state(0,2) $left_x $y R0 -1]
place_sram $state(0,3) $right_x $lane0_lower MY -1

set lane1_lower [place_sram $state(1,0) $left_x $write_channel R0 1]
place_sram $state(1,1) $right_x $lane1_lower MY 1
set y [expr { $lane1_lower + $sram_height + $read_band }]
set lane1_upper [place_sram $state(1,2) $left_x $y MX 1]
place_sram $state(1,3) $right_x $lane1_upper R180 1

# RECORD COLUMN
# Each pair takes the rows of its lane's quad, so the lane's read band runs on
# east between the pair and one clock branch serves both banks.
set east_channel 40.0
set record_x [expr { $core_width - $east_channel - $sram_width }]
place_sram $record(0,0) $record_x $lane0_upper MX -1
place_sram $record(0,1) $record_x $lane0_lower R0 -1
place_sram $record(1,0) $record_x $lane1_lower R0 1
place_sram $record(1,1) $record_x $lane1_upper MX 1

set middle_band [expr { $lane0_lower - $lane1_upper - $sram_height }]
set central_column [expr { $record_x - $right_x - $sram_width }]
if { $middle_band < $column_gap || $central_column < $column_gap } {
  error "Core too small for the plan: middle band $middle_band um, central column $central_column um."
}
puts [format "Middle band %.2f um, central column %.2f um." $middle_band $central_column]

# KEEP-OUTS
# Two rows above and below and twelve sites beside each macro are cut from the
# rows, so that no cell blocks the router's way to the pins. The macro halo is
# the same, so the macro placer's own blockages add nothing.
set keepout_x 5.52
set keepout_y 5.44
foreach inst $srams {
  set_macro_halo -macro_name [$inst getName] -halo [list $keepout_x $keepout_y]
}
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# CHANNEL BLOCKAGES
# Soft, so that global placement leaves the column gaps and the write channels
# to wires, while repair buffers and hand-placed cells may still stand there.

# column gaps
foreach lane {0 1} {
  foreach {west east} [list $state($lane,0) $state($lane,1) $state($lane,2) $state($lane,3)] {
    lassign [box_microns [$west getBBox]] - y1 x1 y2
    lassign [box_microns [$east getBBox]] x2
    create_blockage -soft -region [list $x1 $y1 $x2 $y2]
  }
}

# write channels
foreach {west east} [list $state(0,0) $state(0,1) $record(0,0) $record(0,0)] {
  lassign [box_microns [$west getBBox]] x1 - - y1
  lassign [box_microns [$east getBBox]] - - x2
  create_blockage -soft -region [list $x1 $y1 $x2 $core_top]
}
foreach {west east} [list $state(1,0) $state(1,1) $record(1,0) $record(1,0)] {
  lassign [box_microns [$west getBBox]] x1 y2
  lassign [box_microns [$east getBBox]] - - x2
  create_blockage -soft -region [list $x1 $core_bottom $x2 $y2]
}

# east channel
foreach {lower upper} [list $record(0,1) $record(0,0) $record(1,0) $record(1,1)] {
  lassign [box_microns [$lower getBBox]] - y1 x1
  lassign [box_microns [$upper getBBox]] - - - y2
  create_blockage -soft -region [list $x1 $y1 $core_right $y2]
}

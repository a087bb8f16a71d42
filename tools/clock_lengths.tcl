# CLOCK NET LENGTHS
# Each clock net may be routed at most a tenth longer than the spanning tree of its pins, so that
# the router routes the clock nets first and leads signals round them. Without this the result
# queue's gated trees, which span the congested middle band, came out 0.3 to 0.5 ns later than
# the tree was balanced for.
proc spanning_length { points } {
  set reached [lindex $points 0]
  set left [lrange $points 1 end]
  set distance [lmap point $left {
    expr { abs([lindex $point 0] - [lindex $reached 0]) + abs([lindex $point 1] - [lindex $reached 1]) }
  }]
  set length 0
  while { [llength $left] > 0 } {
    set best 0
    for { set i 1 } { $i < [llength $distance] } { incr i } {
      if { [lindex $distance $i] < [lindex $distance $best] } {
        set best $i
      }
    }
    set length [expr { $length + [lindex $distance $best] }]
    set new [lindex $left $best]
    set left [lreplace $left $best $best]
    set distance [lreplace $distance $best $best]
    for { set i 0 } { $i < [llength $left] } { incr i } {
      set point [lindex $left $i]
      set value [expr { abs([lindex $point 0] - [lindex $new 0]) + abs([lindex $point 1] - [lindex $new 1]) }]
      if { $value < [lindex $distance $i] } {
        lset distance $i $value
      }
    }
  }
  return $length
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
set allowed 0.0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [llength $points] < 2 } {
    continue
  }
  set limit [expr { max(1.1 * [spanning_length $points] / $dbu, 30.0) }]
  set_net_routing -max_length $limit [sta::db_net_to_sta $net]
  incr count
  set allowed [expr { $allowed + $limit }]
}
puts [format "Clock net lengths: %d nets, %.0f um allowed in all" $count $allowed]

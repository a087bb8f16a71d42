# LOAD
# Port delays count from the mean clock arrival on the built tree, which the SDC measures as it
# is read, so sign-off's parasitics are read first, as in sign-off's own timing.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set_thread_count 4
source [file join [file dirname [info script]] revb_place.tcl]
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PARASITICS)
set output $::env(ECO_RESULTS)
file mkdir $output

set block [ord::get_db_block]
set db [ord::get_db]
set lanes {0 1}
set terms {p11 p22}

# Worst setup slack at the state macros' write data pins, over all of them and over the clamped ones.
proc report_s6 { label } {
  set all_worst 1e9
  set clamped_worst 1e9
  set clamped_pins_list {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_state.g_word*u_sram] -filter "name =~ din0*"] {
    set slack [get_property $pin slack_max]
    set name [get_full_name $pin]
    if { $slack < $all_worst } {
      set all_worst $slack
      set all_pin $name
    }
    if { [dict exists $::clamped_pins $name] } {
      lappend clamped_pins_list $pin
      if { $slack < $clamped_worst } {
        set clamped_worst $slack
        set clamped_pin $pin
      }
    }
  }
  puts [format "Macro write pins %s: worst %.3f ns at %s, clamped pins worst %.3f ns at %s" \
    $label $all_worst $all_pin $clamped_worst [get_full_name $clamped_pin]]

  # S6 proper starts at the write registers. Paths from the lane's P_INIT copy are reported apart.
  set write_registers [get_cells -hierarchical *.s6_p*]
  set path [lindex [find_timing_paths -path_delay max -from $write_registers -to $clamped_pins_list] 0]
  puts [format "S6 %s: write register to clamped pins worst %.3f ns" $label [get_property $path slack]]
  report_checks -path_delay max -corner slow -from $write_registers -to $clamped_pins_list \
    -fields {cap slew fanout} -digits 3
  set floor_registers [get_cells -hierarchical *.s0_p_init*]
  set path [lindex [find_timing_paths -path_delay max -from $floor_registers -to $clamped_pins_list] 0]
  if { $path ne "" } {
    puts [format "P_INIT copy %s: to clamped pins worst %.3f ns" $label [get_property $path slack]]
    report_checks -path_delay max -corner slow -from $floor_registers -to $clamped_pins_list \
      -fields {cap slew fanout} -digits 3
  }
}

# Follow a net back through buffers and inverters to its source, counting the inversions.
proc trace_source { net } {
  set inversions 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {__(clk)?inv_[0-9]+$|__bufinv_[0-9]+$} $master] } {
      incr inversions
    } elseif { ![regexp {__(clk)?buf_[0-9]+$} $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net [expr { $inversions % 2 }]]
}

# CLAMPED PINS
# p11 is bits 55:32 of the state word and p22 bits 103:80; macro W holds bits 32W+31:32W.
set clamped_pins [dict create]
foreach lane $lanes {
  foreach term $terms {
    for { set bit 0 } { $bit < 24 } { incr bit } {
      set word_bit [expr { ($term eq "p11" ? 32 : 80) + $bit }]
      set macro [$block findInst "g_lane\[$lane\].u_lane.u_state.g_word\[[expr { $word_bit / 32 }]\].u_sram"]
      set pin [$macro findITerm "din0\[[expr { $word_bit % 32 }]\]"]
      dict set pin_of $lane $term $bit $pin
      dict set clamped_pins "[string map {\\ {}} [$macro getName]]/din0\[[expr { $word_bit % 32 }]\]" 1
    }
  }
}

# BEFORE
report_s6 before
report_worst before

# ROUTING STATE
remove_fillers
set_routing_layers -signal met1-met4 -clock met1-met4
global_route -start_incremental

# NEW CELLS
set added {}
set touched_nets {}

proc add_cell { name master x y connections } {
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::added $inst
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched_nets $net
  return $net
}

proc q_net { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "No register $name."
  }
  return [[$inst findITerm Q] getNet]
}

# The row 12 um outside the face of a macro that holds the pins at height pin_y.
proc face_row { macro_box pin_y } {
  set outward [expr { $pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1 }]
  set edge [expr { $outward > 0 ? [$macro_box yMax] : [$macro_box yMin] }]
  return [expr { $edge + $outward * [ord::microns_to_dbu 12] }]
}

proc centre { objects } {
  set x 0.0
  set y 0.0
  foreach object $objects {
    set box [$object getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $objects] }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $objects] }]
  }
  return [list $x $y]
}

# VALUE TAP SURVEY
# A compare reads each value bit from the register's buffer tree, which carries it to the write
# data pin. The register, mostly an sdfxtp_1, also drives the p12 bound, some of it with 0.1 ns
# to spare, and 25 fF more on its output cost those paths up to 0.46 ns; a net that takes a
# load is routed again, too. Only nets with 1 ns of slack or more are therefore tapped. Each
# bit's candidates are read here, before any change: {net inverted arrival slack places size}.
proc manhattan { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

set tap_candidates [dict create]
foreach lane $lanes {
  foreach term $terms {
    for { set bit 0 } { $bit < 24 } { incr bit } {
      set register [$block findInst "g_lane\[$lane\].u_lane.s6_$term\[$bit\]\$_DFF_P_"]
      set candidates {}
      set frontier [list [list [$register findITerm Q] 0 0]]
      while { [llength $frontier] > 0 } {
        set frontier [lassign $frontier entry]
        lassign $entry driver polarity depth
        if { [$driver getNet] eq "NULL" } {
          continue
        }
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set places {}
        foreach iterm [[$driver getNet] getITerms] {
          set box [$iterm getBBox]
          lappend places [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
        }
        regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> size
        lappend candidates [list [$driver getNet] $polarity [get_property $pin arrival_max] \
          [get_property $pin slack_max] $places $size]
        if { $depth == 8 } {
          continue
        }
        foreach iterm [[$driver getNet] getITerms] {
          set load [$iterm getInst]
          if { [$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|bufinv)_[0-9]+$} [[$load getMaster] getName] -> clock kind] } {
            lappend frontier [list [$load findITerm [expr { $kind eq "buf" ? "X" : "Y" }]] \
              [expr { $polarity ^ ($kind ne "buf") }] [expr { $depth + 1 }]]
          }
        }
      }
      dict set tap_candidates "$lane $term $bit" $candidates
    }
  }
}

# CLAMP ENABLE REGISTER
# The new bit takes a copy of the gates that load CONTROL.enable, with its own output in place
# of the enable's and ring data bit 1 in place of bit 0. Gates that see neither are shared, and
# buffers in the copied cone are left out. Bit 1 is taken from the point of its buffer tree that
# has the polarity that bit 0 has where the cone meets it.
set enable [$block findInst {u_registers.enable$_DFFE_PP_}]
set enable_q [[$enable findITerm Q] getNet]
set data_zero [$block findNet {u_ring.buffer_data\[0\]}]
set data_one [$block findNet {u_ring.buffer_data\[1\]}]
if { $data_zero eq "NULL" || $data_one eq "NULL" } {
  error "No nets for ring data bits 0 and 1."
}
set cone {}
set cone_seen [dict create]

proc data_leaf { net } {
  lassign [trace_source $net] source inverted
  if { $source eq $::data_zero } {
    return $inverted
  }
  return ""
}

proc collect_cone { net } {
  if { $net eq $::enable_q || [data_leaf $net] ne "" } {
    return 1
  }
  set key [$net getName]
  if { [dict exists $::cone_seen $key] } {
    return [dict get $::cone_seen $key]
  }
  dict set ::cone_seen $key 0
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  if { [$inst isBlock] || [string match *df* [[$inst getMaster] getName]] } {
    return 0
  }
  set dependent 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [collect_cone [$iterm getNet]] } {
      set dependent 1
    }
  }
  dict set ::cone_seen $key $dependent
  if { $dependent } {
    lappend ::cone $inst
  }
  return $dependent
}

if { ![collect_cone [[$enable findITerm D] getNet]] } {
  error "CONTROL.enable is not loaded from ring data bit 0."
}

# Points of bit 1's buffer tree by polarity, the nearest to the enable first.
lassign [centre [list $enable]] x y
set data_one_at [dict create 0 $data_one]
set distance_at [dict create 0 [expr { 1e18 }] 1 [expr { 1e18 }]]
set pending [list [list $data_one 0]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {__(clk)?(inv|buf|bufinv)_[0-9]+$} $master -> clock kind] } {
      continue
    }
    set driven [[$inst findITerm [expr { [$inst findITerm Y] ne "NULL" ? "Y" : "X" }]] getNet]
    if { $driven eq "NULL" } {
      continue
    }
    set polarity [expr { $kind eq "buf" ? $inverted : 1 - $inverted }]
    set box [$inst getBBox]
    set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) }]
    if { $distance < [dict get $distance_at $polarity] } {
      dict set data_one_at $polarity $driven
      dict set distance_at $polarity $distance
    }
    lappend pending [list $driven $polarity]
  }
}

set clamp [add_net u_registers.clamp_enable]
proc data_one_net { polarity } {
  if { ![dict exists $::data_one_at $polarity] } {
    lassign [centre [list $::enable]] x y
    set inverted [add_net u_registers.clamp_enable_data_n]
    add_cell u_registers.clamp_enable_data_inverter inv_2 $x $y [list A $::data_one Y $inverted]
    dict set ::data_one_at 1 $inverted
  }
  return [dict get $::data_one_at $polarity]
}

# The cone is in order from its inputs, so each copy finds its inputs already made.
set copy_of [dict create]
set index 0
foreach inst $cone {
  set master [[$inst getMaster] getName]
  set output_pin [expr { [$inst findITerm Y] ne "NULL" ? "Y" : "X" }]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set polarity [data_leaf $net]
    if { $net eq $enable_q } {
      set net $clamp
    } elseif { $polarity ne "" } {
      set net [data_one_net $polarity]
    } elseif { [dict exists $copy_of [$net getName]] } {
      set net [dict get $copy_of [$net getName]]
    }
    lappend inputs [[$iterm getMTerm] getName] $net
  }
  set driven [[$inst findITerm $output_pin] getNet]
  if { [regexp {__(clk)?buf_[0-9]+$} $master] } {
    dict set copy_of [$driven getName] [lindex $inputs 1]
    continue
  }
  set copy [add_net u_registers.clamp_enable_cone_$index]
  add_cell u_registers.clamp_enable_cone_gate_$index [string map {sky130_fd_sc_hd__ {}} $master] $x $y \
    [concat $inputs [list $output_pin $copy]]
  dict set copy_of [$driven getName] $copy
  incr index
}
set clamp_next [dict get $copy_of [[[$enable findITerm D] getNet] getName]]
puts "Clamp enable: [llength $cone] gates in the enable's cone, $index copied."

# The register joins the clock leaf of CONTROL.enable and goes just ahead of it on its chain.
set enable_scan [$enable findITerm SCD]
set chain_previous [$enable_scan getNet]
lappend touched_nets $chain_previous $enable_q
$enable_scan disconnect
$enable_scan connect $clamp
add_cell {u_registers.clamp_enable$_DFFE_PP_} sdfxtp_1 $x $y [list \
  CLK [[$enable findITerm CLK] getNet] D $clamp_next SCD $chain_previous SCE [[$enable findITerm SCE] getNet] Q $clamp]
set clamp_driven [add_net u_registers.clamp_enable_buffered]
add_cell u_registers.clamp_enable_buffer buf_16 $x $y [list A $clamp X $clamp_driven]

# SITES
# Each compare stands on the row outside the write face of the macro that holds its term's low
# bits, each bit of its carry chain and each multiplexer at that bit's write data pin, where the
# value's own net ends; the upper bits' gates stand at the face that holds bit 23. p11 goes to
# macro 1, p22 to macros 2 (bits 0 to 15) and 3 (bits 16 to 23). A compare beside its write
# registers reads its values where they start, but the registers of a lane may stand in a read
# band, closed to new cells, hundreds of microns from a point where a compare may stand, and every
# bit then needs a tap of its own and the keep nets cross the quad.
proc register_centre { prefix name bits } {
  set registers {}
  foreach bit $bits {
    lappend registers [$::block findInst "$prefix.$name\[$bit\]\$_DFF_P_"]
  }
  return [centre $registers]
}

# The legalizer spreads a cell placed in a full area over tens of microns, and its nets then
# wander through the crowded area. A lane's clamp enable repeater goes instead to the point
# within 600 um of its target that costs least, counting 300 um for a full area against the
# distance. Soft blockages (column gaps and channels) and the read bands between two macro rows
# less than 220 um apart, with 60 um beyond their ends, count as full: the router finds no room
# there for new nets from outside.
set site_bucket [ord::microns_to_dbu 10]
set used_area [dict create]
set bucket_area [expr { $site_bucket * $site_bucket / 1000 }]
set macro_boxes {}
set closed [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [ord::microns_to_dbu 6]
    for { set i [expr { ([$box xMin] - $halo) / $site_bucket }] } { $i <= ([$box xMax] + $halo) / $site_bucket } { incr i } {
      for { set j [expr { ([$box yMin] - $halo) / $site_bucket }] } { $j <= ([$box yMax] + $halo) / $site_bucket } { incr j } {
        dict set used_area "$i $j" $bucket_area
        dict set closed "$i $j" 1
      }
    }
    continue
  }
  set key "[expr { [$box xMin] / $site_bucket }] [expr { [$box yMin] / $site_bucket }]"
  dict incr used_area $key [expr { [$box dx] * [$box dy] / 1000 }]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  for { set i [expr { [$box xMin] / $site_bucket }] } { $i <= [$box xMax] / $site_bucket } { incr i } {
    for { set j [expr { [$box yMin] / $site_bucket }] } { $j <= [$box yMax] / $site_bucket } { incr j } {
      dict set closed "$i $j" 1
    }
  }
}
foreach upper $macro_boxes {
  foreach lower $macro_boxes {
    lassign $upper ux1 uy1 ux2 uy2
    lassign $lower lx1 ly1 lx2 ly2
    if { $uy1 <= $ly2 || $uy1 - $ly2 >= [ord::microns_to_dbu 220] } {
      continue
    }
    set reach [ord::microns_to_dbu 60]
    for { set i [expr { (max($ux1, $lx1) - $reach) / $site_bucket }] } { $i <= (min($ux2, $lx2) + $reach) / $site_bucket } { incr i } {
      for { set j [expr { $ly2 / $site_bucket }] } { $j <= $uy1 / $site_bucket } { incr j } {
        dict set closed "$i $j" 1
      }
    }
  }
}

proc roomy_site { x y } {
  set reach 60
  set best {}
  set best_cost 1e18
  set core [$::block getCoreArea]
  set full [expr { $::bucket_area * 9 }]
  set i0 [expr { int($x) / $::site_bucket }]
  set j0 [expr { int($y) / $::site_bucket }]
  for { set i [expr { $i0 - $reach }] } { $i <= $i0 + $reach } { incr i } {
    for { set j [expr { $j0 - $reach }] } { $j <= $j0 + $reach } { incr j } {
      if { [dict exists $::closed "$i $j"] } {
        continue
      }
      set used 0
      for { set a -1 } { $a <= 1 } { incr a } {
        for { set b -1 } { $b <= 1 } { incr b } {
          set key "[expr { $i + $a }] [expr { $j + $b }]"
          if { [dict exists $::closed $key] } {
            incr used $::bucket_area
          } elseif { [dict exists $::used_area $key] } {
            incr used [dict get $::used_area $key]
          }
        }
      }
      set cx [expr { ($i + 0.5) * $::site_bucket }]
      set cy [expr { ($j + 0.5) * $::site_bucket }]
      if { $cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax] } {
        continue
      }
      set free [expr { 1.0 - double($used) / $full }]
      set cost [expr { abs($cx - $x) + abs($cy - $y) + [ord::microns_to_dbu 300] * (1.0 - $free) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $cx $cy]
      }
    }
  }
  return $best
}

proc bits { first last } {
  set list {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend list $bit
  }
  return $list
}

# The pins of each term by macro, and the row outside each macro's face where their
# multiplexers stand.
foreach lane $lanes {
  foreach term $terms {
    set by_macro [dict create]
    for { set bit 0 } { $bit < 24 } { incr bit } {
      dict lappend by_macro [[[dict get $pin_of $lane $term $bit] getInst] getName] $bit
      dict set macro_of $lane $term $bit [[[dict get $pin_of $lane $term $bit] getInst] getName]
    }
    dict set macro_bits $lane $term $by_macro
    dict for { macro macro_bit_list } $by_macro {
      set pins {}
      foreach bit $macro_bit_list {
        lappend pins [dict get $pin_of $lane $term $bit]
      }
      lassign [centre $pins] pin_x pin_y
      dict set face_site $lane $term $macro [list $pin_x [face_row [[$block findInst $macro] getBBox] $pin_y]]
    }
    for { set bit 0 } { $bit < 24 } { incr bit } {
      lassign [centre [list [dict get $pin_of $lane $term $bit]]] pin_x pin_y
      dict set bit_site $lane $term $bit [list $pin_x [lindex [dict get $face_site $lane $term [dict get $macro_of $lane $term $bit]] 1]]
    }
    dict set compare_site $lane $term [dict get $face_site $lane $term [dict get $macro_of $lane $term 0]]
    dict set upper_site $lane $term [dict get $face_site $lane $term [dict get $macro_of $lane $term 23]]
  }
}

# The multiplexer rows that a floor bit reaches: its own bit's, and for the sign those of bits
# 15 to 23.
proc face_sites { lane term index } {
  set macros {}
  foreach bit [expr { $index < 15 ? $index : [bits 15 23] }] {
    lappend macros [dict get $::macro_of $lane $term $bit]
  }
  set sites {}
  foreach macro [lsort -unique $macros] {
    lappend sites [dict get $::face_site $lane $term $macro]
  }
  return $sites
}

# FLOOR ROLES
# Each floor bit leaves its register through a copy beside the register for each group of
# places it reaches: p11's multiplexers (north) and p22's (south). A compare joins the copy
# that it takes least out of its way, if by less than 400 um, and gets a copy of its own
# elsewhere.
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  set source_centre [register_centre $prefix s0_p_init [bits 8 23]]
  dict set face_role $lane p11 north
  dict set face_role $lane p22 south
  set ends [dict create]
  foreach term $terms role {north south} {
    set most {}
    dict for { macro macro_bit_list } [dict get $macro_bits $lane $term] {
      if { [llength $macro_bit_list] > [llength $most] } {
        set most $macro_bit_list
        dict set ends $role [dict get $face_site $lane $term $macro]
      }
    }
  }
  foreach term $terms {
    set site [dict get $compare_site $lane $term]
    dict set compare_role $lane $term $term
    set least [ord::microns_to_dbu 400]
    dict for { role end } $ends {
      set detour [expr { [manhattan $source_centre $site] + [manhattan $site $end] - [manhattan $source_centre $end] }]
      if { $detour < $least } {
        set least $detour
        dict set compare_role $lane $term $role
      }
    }
    puts [format "Lane %d %s compare at %.0f %.0f um, its floor from the %s copy" $lane $term \
      {*}[lmap value $site { ord::dbu_to_microns [expr { int($value) }] }] [dict get $compare_role $lane $term]]
  }
}

# VALUE TAPS
# Of the candidates surveyed, a gate takes the one that reaches it first, counting 2 ns a
# millimetre from the nearest place on the net to the gate's site, in the polarity that it
# needs; at the write data pin that is mostly the pin's own net.
# A driver takes no more than 60 um of new wire for each unit of its size, so that an sdfxtp_1
# keeps its slew. Where no net of the polarity qualifies, an inverter or buffer at the nearest
# place of the earliest net drives the tap, and a bit whose nets all lack the slack takes one
# beside its register.
proc tap_place { candidate site } {
  lassign $candidate net polarity arrival slack places size
  set nearest 1e18
  set place {}
  foreach point $places {
    if { [manhattan $point $site] < $nearest } {
      set nearest [manhattan $point $site]
      set place $point
    }
  }
  set score [expr { $arrival + 2.0 * [ord::dbu_to_microns [expr { int($nearest) }]] / 1000.0 }]
  return [list $score $place [expr { $nearest <= [ord::microns_to_dbu 60] * $size }]]
}

proc value_net { lane term bit inverted site } {
  set key "$lane $term $bit $inverted"
  if { [dict exists $::value_nets $key] } {
    return [dict get $::value_nets $key]
  }
  set direct ""
  set driven ""
  foreach candidate [dict get $::tap_candidates "$lane $term $bit"] {
    lassign $candidate net polarity arrival slack
    if { $slack < 1.0 } {
      continue
    }
    lassign [tap_place $candidate $site] score place near
    if { $near && $polarity == $inverted && ($direct eq "" || $score < [lindex $direct 1]) } {
      set direct [list $net $score]
    }
    if { $driven eq "" || $score < [lindex $driven 1] } {
      set driven [list $net $score $place $polarity]
    }
  }
  set name revb_lane${lane}_${term}_value_${bit}_[expr { $inverted ? "inverted" : "buffered" }]
  set cell revb_cell_lane${lane}_${term}_value_tap_$bit
  if { $direct ne "" } {
    set tap [lindex $direct 0]
  } elseif { $driven ne "" } {
    lassign $driven net score place polarity
    set tap [add_net $name]
    if { $polarity == $inverted } {
      add_cell $cell buf_2 {*}$place [list A $net X $tap]
    } else {
      add_cell $cell inv_2 {*}$place [list A $net Y $tap]
    }
  } else {
    set register [$::block findInst "g_lane\[$lane\].u_lane.s6_$term\[$bit\]\$_DFF_P_"]
    set tap [add_net $name]
    add_cell $cell [expr { $inverted ? "inv_1" : "buf_1" }] {*}[centre [list $register]] \
      [list A [[$register findITerm Q] getNet] [expr { $inverted ? "Y" : "X" }] $tap]
  }
  dict set ::value_nets $key $tap
  return $tap
}
set value_nets [dict create]

# COMPARE GROUPS
# value >= floor over bits 14:0 is the carry out of value + ~floor + 1. Each group {low size}
# of bits ripples through maj3 cells for a carry in of 0 and of 1, on true carries or on
# complements, and each group's carries select the next group's carry in that group's
# polarity. A group on true carries takes the true value and the complement of the floor, and
# one on complements the other way round; its lowest bit is an and2 or an or2 (the generate
# and the propagate). The first group's carry goes straight into the second, so the two share a
# polarity. Each group works in the polarity that leaves the fewest bits without a value tap
# of their own, over both compares of a lane where they share the floor's copy; alternate
# polarities, whose selects invert, win a tie.
set groups {{0 2} {2 3} {5 3} {8 3} {11 4}}
set alternate {1 1 0 1 0}

proc value_polarity { true } {
  return [expr { !$true }]
}

proc missing_taps { lane term low size true } {
  set missing 0
  for { set bit $low } { $bit < $low + $size } { incr bit } {
    set site [dict get $::bit_site $lane $term $bit]
    set inverted [value_polarity $true]
    set found 0
    foreach candidate [dict get $::tap_candidates "$lane $term $bit"] {
      lassign $candidate net polarity arrival slack
      if { $slack >= 1.0 && $polarity == $inverted && [lindex [tap_place $candidate $site] 2] } {
        set found 1
        break
      }
    }
    incr missing [expr { !$found }]
  }
  return $missing
}

foreach lane $lanes {
  if { [dict get $compare_role $lane p11] eq [dict get $compare_role $lane p22] } {
    set choices [list $terms]
  } else {
    set choices [lmap term $terms { list $term }]
  }
  foreach chosen $choices {
    set polarities {}
    foreach group $groups default $alternate {
      lassign $group low size
      if { $low == 2 } {
        lappend polarities [lindex $polarities 0]
        continue
      }
      set best $default
      set best_missing 1e9
      foreach true [list $default [expr { !$default }]] {
        set missing 0
        foreach term $chosen {
          incr missing [missing_taps $lane $term $low $size $true]
          if { $low == 0 } {
            incr missing [missing_taps $lane $term 2 3 $true]
          }
        }
        if { $missing < $best_missing } {
          set best $true
          set best_missing $missing
        }
      }
      lappend polarities $best
    }
    foreach term $chosen {
      dict set group_true $lane $term $polarities
      puts "Lane $lane $term group polarities: $polarities"
    }
  }
  foreach term $terms {
    foreach group $groups true [dict get $group_true $lane $term] {
      lassign $group low size
      for { set bit $low } { $bit < $low + $size } { incr bit } {
        dict set floor_inverted $lane [dict get $compare_role $lane $term] $bit $true
      }
    }
  }
}

# FLOOR COPIES
# The floor is P_INIT >>> 8 from the lane's own copy of P_INIT, so its bits 15 to 23 are all
# the sign of P_INIT. Each copy carries its bit in the polarity that its compares take, or
# true where it feeds multiplexers alone. A copy whose way through its places is over 900 um
# long, and every sign copy, gets the stronger driver.
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  for { set index 0 } { $index < 16 } { incr index } {
    set register [$block findInst "$prefix.s0_p_init\[[expr { $index + 8 }]\]\$_DFF_P_"]
    set source [[$register findITerm Q] getNet]
    set here [centre [list $register]]
    set places [dict create north [face_sites $lane p11 $index] south [face_sites $lane p22 $index]]
    foreach term $terms {
      dict lappend places [dict get $compare_role $lane $term] [dict get $compare_site $lane $term]
    }
    dict for { role sites } $places {
      set inverted [expr { [dict exists $floor_inverted $lane $role $index] && [dict get $floor_inverted $lane $role $index] }]
      set way 0
      set at $here
      while { [llength $sites] > 0 } {
        set nearest 0
        for { set i 1 } { $i < [llength $sites] } { incr i } {
          if { [manhattan $at [lindex $sites $i]] < [manhattan $at [lindex $sites $nearest]] } {
            set nearest $i
          }
        }
        set way [expr { $way + [manhattan $at [lindex $sites $nearest]] }]
        set at [lindex $sites $nearest]
        set sites [lreplace $sites $nearest $nearest]
      }
      set strong [expr { $index == 15 || $way > [ord::microns_to_dbu 900] }]
      set master [expr { $inverted ? ($strong ? "bufinv_16" : "bufinv_8") : ($strong ? "buf_12" : "buf_8") }]
      set net [add_net revb_lane${lane}_floor_${role}_$index]
      add_cell revb_cell_lane${lane}_floor_${role}_$index $master {*}$here \
        [list A $source [expr { $inverted ? "Y" : "X" }] $net]
      dict set floor_copy $lane $role $index $net
    }
  }
}


# LANE CLAMP ENABLE
# The clamp enable has two cycles to the state macros, so only its slew counts. Its buffer
# feeds a repeater in each lane, placed between the upper bits' gates of the lane's two compares.
foreach lane $lanes {
  lassign [dict get $upper_site $lane p11] x1 y1
  lassign [dict get $upper_site $lane p22] x2 y2
  lassign [roomy_site [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]] x y
  set net [add_net revb_lane${lane}_clamp_enable]
  add_cell revb_cell_lane${lane}_clamp_enable_repeater buf_8 $x $y [list A $clamp_driven X $net]
  dict set lane_clamp $lane $net
}

# FLOOR COMPARE AND MUX
# keep = clamp off, or value >= floor, signed; each write data pin takes the value where keep
# is set and the floor elsewhere. With s the floor's sign and c = value[14:0] >= floor[14:0],
# keep = X | (Y & c), where X = ~clamp | (~value[23] & (s | any of value[22:15])) and
# Y = s ? all of value[22:15] : ~value[23]. X and Y come from the upper bits while the carry
# ripples, and one a21oi joins them to c, giving ~keep.
foreach lane $lanes {
  foreach term $terms {
    set name revb_lane${lane}_$term
    set cells revb_cell_lane${lane}_$term
    lassign [dict get $compare_site $lane $term] x y
    set role [dict get $compare_role $lane $term]

    # Low 15 bits
    # A select's cell follows the polarities of its group and of the carry that it gives:
    # a21o, a21oi, o21ai or o21a, and the last gives a true carry.
    set polarities [dict get $group_true $lane $term]
    set next_polarities [concat [lrange $polarities 1 end] 1]
    foreach group $groups true $polarities next $next_polarities {
      lassign $group low size
      set ends {}
      foreach carry_in {0 1} {
        if { $low == 0 && !$carry_in } {
          continue
        }
        set site [dict get $bit_site $lane $term $low]
        set value [value_net $lane $term $low [value_polarity $true] $site]
        set floor [dict get $floor_copy $lane $role $low]
        set net [add_net ${name}_carry${carry_in}_$low]
        add_cell ${cells}_carry${carry_in}_$low [expr { $carry_in != $true ? "and2_2" : "or2_2" }] {*}$site \
          [list A $value B $floor X $net]
        for { set bit [expr { $low + 1 }] } { $bit < $low + $size } { incr bit } {
          set previous $net
          set site [dict get $bit_site $lane $term $bit]
          set net [add_net ${name}_carry${carry_in}_$bit]
          add_cell ${cells}_carry${carry_in}_$bit maj3_2 {*}$site [list \
            A [value_net $lane $term $bit [value_polarity $true] $site] \
            B [dict get $floor_copy $lane $role $bit] C $previous X $net]
        }
        lappend ends $net
      }
      if { $low == 0 } {
        set carry [lindex $ends 0]
        set carry_true $true
        continue
      }
      if { $carry_true != $true } {
        error "Carry into bit $low has the wrong polarity."
      }
      lassign $ends generate select_generate
      set gate [dict get {11 a21o_2 10 a21oi_2 01 o21ai_2 00 o21a_2} $true$next]
      set net [add_net ${name}_carry_[expr { $low + $size }]]
      add_cell ${cells}_carry_[expr { $low + $size }] $gate {*}[dict get $bit_site $lane $term [expr { $low + $size - 1 }]] \
        [list A1 $select_generate A2 $carry B1 $generate [expr { [string match *i_2 $gate] ? "Y" : "X" }] $net]
      set carry $net
      set carry_true $next
    }

    # Bits 15 to 23
    # These gates stand at the face that holds bit 23. Where that is another macro's face, X and
    # Y cross to the carry's face through repeaters, since they are ready well before the carry.
    set sign [dict get $floor_copy $lane $role 15]
    lassign [dict get $upper_site $lane $term] ux uy
    set top [value_net $lane $term 23 0 [list $ux $uy]]
    foreach { kind gate } { none nor4_2 not_all nand4_2 } {
      set halves {}
      foreach half {low high} half_bits {{15 16 17 18} {19 20 21 22}} {
        set net [add_net ${name}_${kind}_$half]
        set connections {}
        foreach pin {A B C D} bit $half_bits {
          lappend connections $pin [value_net $lane $term $bit 0 [list $ux $uy]]
        }
        add_cell ${cells}_${kind}_$half $gate $ux $uy [concat $connections [list Y $net]]
        lappend halves $net
      }
      set part($kind) $halves
    }
    set all [add_net ${name}_all]
    add_cell ${cells}_all nor2_2 $ux $uy [list A [lindex $part(not_all) 0] B [lindex $part(not_all) 1] Y $all]
    set none_above [add_net ${name}_none_above]
    add_cell ${cells}_none_above and3b_2 $ux $uy \
      [list A_N $sign B [lindex $part(none) 0] C [lindex $part(none) 1] X $none_above]
    set keep_high [add_net ${name}_keep_high]
    add_cell ${cells}_keep_high o21ai_2 $ux $uy [list A1 $top A2 $none_above B1 [dict get $lane_clamp $lane] Y $keep_high]
    set keep_carry [add_net ${name}_keep_carry]
    add_cell ${cells}_keep_carry a2bb2o_2 $ux $uy [list A1_N $sign A2_N $top B1 $sign B2 $all X $keep_carry]
    if { [manhattan [list $ux $uy] [list $x $y]] > [ord::microns_to_dbu 200] } {
      foreach kind {keep_high keep_carry} {
        set far [add_net ${name}_${kind}_far]
        add_cell ${cells}_${kind}_repeater buf_12 $ux $uy [list A [set $kind] X $far]
        set $kind $far
      }
    }
    set clamped [add_net ${name}_clamped]
    add_cell ${cells}_clamped a21oi_4 $x $y [list A1 $keep_carry A2 $carry B1 $keep_high Y $clamped]

    # Each macro's multiplexers take keep from an inverter of their own beside the compare,
    # sized for the way to them. An inverted floor bit goes to an a2bb2o,
    # pin = (floor & ~keep) | (value & keep), a true one to a mux2.
    dict for { macro macro_bit_list } [dict get $macro_bits $lane $term] {
      lassign [dict get $face_site $lane $term $macro] pin_x row_y
      set way [manhattan [list $x $y] [list $pin_x $row_y]]
      set master [expr { $way > [ord::microns_to_dbu 1100] ? "inv_16" : ($way > [ord::microns_to_dbu 600] ? "inv_12" : "inv_8") }]
      set word [regsub {.*g_word\\?\[([0-9]+)\\?\].*} $macro {\1}]
      set keep [add_net ${name}_keep_$word]
      add_cell ${cells}_keep_driver_$word $master $x $y [list A $clamped Y $keep]
      puts [format "Lane %d %s macro %s: keep from a %s, %.0f um" $lane $term $word $master [ord::dbu_to_microns [expr { int($way) }]]]
      foreach bit $macro_bit_list {
        set pin [dict get $pin_of $lane $term $bit]
        set stored [$pin getNet]
        set written [add_net ${name}_value_$bit]
        set pin_box [$pin getBBox]
        $pin disconnect
        $pin connect $written
        set index [expr { min($bit, 15) }]
        set face [dict get $face_role $lane $term]
        set floor [dict get $floor_copy $lane $face $index]
        if { [dict exists $floor_inverted $lane $face $index] && [dict get $floor_inverted $lane $face $index] } {
          add_cell ${cells}_mux_$bit a2bb2o_2 [$pin_box xMin] $row_y [list \
            A1_N $floor A2_N $keep B1 $stored B2 $keep X $written]
        } else {
          add_cell ${cells}_mux_$bit mux2_2 [$pin_box xMin] $row_y [list \
            A0 $floor A1 $stored S $keep X $written]
        }
      }
    }
  }
}
puts "ECO cells added in the lanes: [llength $added]"

# READ BACK
# CONTROL bit 1 and ID bit 4 (revision 1) are ORed into the return register's next value when
# the core performs a ring access. The register's own cone is left as it is, and the access
# strobe is built again from its registers (request seen, not yet acknowledged, core not in
# reset and not just out of it), since synthesis folds it into each bit's cone differently.
proc return_register { bit } {
  set register [$::block findInst "u_ring.return_data\\\[$bit\\\]\$_DFFE_PP_"]
  if { $register eq "NULL" } {
    error "No return register for bit $bit."
  }
  return $register
}

set control_register [return_register 1]
set identity_register [return_register 4]
lassign [centre [list $control_register $identity_register]] x y
set reset_recent [$block findInst {u_ring.reset_recent$_DFF_P_}]
if { $reset_recent eq "NULL" } {
  error "No register u_ring.reset_recent."
}
set core_reset [[$reset_recent findITerm D] getNet]
set idle [add_net u_registers.read_idle]
add_cell u_registers.read_idle_gate nor3_1 $x $y [list \
  A [q_net {u_ring.acknowledge$_DFFE_PP_}] B $core_reset C [[$reset_recent findITerm Q] getNet] Y $idle]
set load [add_net u_registers.read_access]
add_cell u_registers.read_access_gate and2_1 $x $y [list \
  A [q_net {u_ring.u_request_sync.stage2$_DFF_P_}] B $idle X $load]

set address {}
for { set bit 0 } { $bit < 6 } { incr bit } {
  lappend address [q_net "u_ring.buffer_address\\\[$bit\\\]\$_DFFE_PP_"]
}

set upper_zero [add_net u_registers.read_upper_zero]
add_cell u_registers.read_upper_zero_gate nor2_1 $x $y [list A [lindex $address 4] B [lindex $address 5] Y $upper_zero]
set identity_low [add_net u_registers.read_identity_low]
add_cell u_registers.read_identity_low_gate nor4_1 $x $y [list \
  A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3] Y $identity_low]
set control_low [add_net u_registers.read_control_low]
add_cell u_registers.read_control_low_gate nor4b_1 $x $y [list \
  A [lindex $address 1] B [lindex $address 2] C [lindex $address 3] D_N [lindex $address 0] Y $control_low]

# The gate takes the register's old next value on B1 and the read-back terms on A1 onward.
proc or_into_next { register name master terms } {
  set next_pin [$register findITerm D]
  set old_next [$next_pin getNet]
  set new_next [add_net u_registers.read_${name}_next]
  lappend ::touched_nets $old_next
  $next_pin disconnect
  $next_pin connect $new_next
  set connections {}
  set index 0
  foreach term $terms {
    lappend connections A[incr index] $term
  }
  add_cell u_registers.read_${name}_gate $master $::x $::y [concat $connections [list B1 $old_next X $new_next]]
}

or_into_next $control_register control a41o_1 [list $load $control_low $upper_zero $clamp]
or_into_next $identity_register identity a31o_1 [list $load $identity_low $upper_zero]

puts "ECO cells added: [llength $added]"

# LEGALIZE NEW CELLS
puts "ECO cells moved: [place_new_cells $added]"
check_placement -verbose

# SUPPLIES
connect_supplies

# GLOBAL ROUTE
# The changed nets are routed globally here only for timing. Their wiring comes from a session
# of its own, in which every other net is held.
proc route_touched_nets {} {
  set destroyed 0
  set changed [open $::output/changed_nets.txt w]
  foreach net [lsort -unique $::touched_nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts $changed [$net getName]
  }
  close $changed
  puts "Wires destroyed on $destroyed nets, [llength [lsort -unique $::touched_nets]] nets to route."
  global_route -end_incremental -congestion_report_file $::output/congestion.rpt
}
route_touched_nets

# AFTER
read_unchanged_parasitics $output
# The floor's two-cycle paths are constrained once its cells exist.
read_sdc $::env(REVISION_SDC)
report_s6 placed
report_worst placed

# SLEW REPAIR
# On the global route's estimate a net that the ECO loads may break the slew or capacitance
# limit. An ECO cell that drives such a net takes the next size up, and a cell of revision A
# keeps its own loads and hands the ECO's to a buffer beside it.
set added_set [dict create]
foreach inst $added {
  dict set added_set $inst 1
}
set repaired {}
set upsized 0
foreach net [limit_violators] {
  lassign [slew_remedy $net $added_set] remedy argument
  if { $remedy eq "largest" } {
    puts "Slew repair: [[[$net getFirstOutput] getInst] getName] has no larger size."
  } elseif { $remedy eq "resize" } {
    set driver [[$net getFirstOutput] getInst]
    $driver swapMaster [$db findMaster $argument]
    lappend repaired $driver
    lappend touched_nets $net
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend touched_nets [$iterm getNet]
      }
    }
    incr upsized
  } elseif { $remedy eq "buffer" } {
    set split [add_net [$net getName]_eco]
    lassign [centre [list [[$net getFirstOutput] getInst]]] x y
    set buffer [add_cell revb_cell_load_buffer_[llength $repaired] buf_4 $x $y [list A $net X $split]]
    foreach iterm $argument {
      $iterm disconnect
      $iterm connect $split
    }
    lappend repaired $buffer
  }
}
puts "Slew repair: $upsized ECO cells sized up, [expr { [llength $repaired] - $upsized }] buffers added"

if { [llength $repaired] > 0 } {
  global_route -start_incremental
  puts "ECO cells moved: [place_new_cells $repaired]"
  check_placement -verbose
  connect_supplies
  route_touched_nets
  read_unchanged_parasitics $output
}
report_s6 after
report_worst after
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "ECO cells added: [llength $added]"

# WRITE
set cells [open $output/added_cells.txt w]
foreach inst $added {
  puts $cells [$inst getName]
}
close $cells
write_def $output/revb_patched.def
write_verilog $output/revb_patched.v

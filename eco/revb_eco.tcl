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
# The p11 compare stands at its write registers, the p22 compare at its own, and every floor
# and sign copy is made at the lane's P_INIT register. p11 goes to macro 1, p22 to macros 2
# and 3, so each lane has a north region (p11) and a south region (p22).
proc register_centre { prefix name bits } {
  set registers {}
  foreach bit $bits {
    lappend registers [$::block findInst "$prefix.$name\[$bit\]\$_DFF_P_"]
  }
  return [centre $registers]
}

# The legalizer spreads a compare placed in a full area over tens of microns, and its nets then
# wander through the crowded read band. Each compare goes instead to the point within 150 um of
# its registers that costs least, counting 300 um for a full area against the distance.
set site_bucket [ord::microns_to_dbu 10]
set used_area [dict create]
set bucket_area [expr { $site_bucket * $site_bucket / 1000 }]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set halo [ord::microns_to_dbu 6]
    for { set i [expr { ([$box xMin] - $halo) / $site_bucket }] } { $i <= ([$box xMax] + $halo) / $site_bucket } { incr i } {
      for { set j [expr { ([$box yMin] - $halo) / $site_bucket }] } { $j <= ([$box yMax] + $halo) / $site_bucket } { incr j } {
        dict set used_area "$i $j" $bucket_area
      }
    }
    continue
  }
  set key "[expr { [$box xMin] / $site_bucket }] [expr { [$box yMin] / $site_bucket }]"
  dict incr used_area $key [expr { [$box dx] * [$box dy] / 1000 }]
}

proc roomy_site { x y } {
  set reach 15
  set best {}
  set best_cost 1e18
  set core [$::block getCoreArea]
  set full [expr { $::bucket_area * 9 }]
  set i0 [expr { int($x) / $::site_bucket }]
  set j0 [expr { int($y) / $::site_bucket }]
  for { set i [expr { $i0 - $reach }] } { $i <= $i0 + $reach } { incr i } {
    for { set j [expr { $j0 - $reach }] } { $j <= $j0 + $reach } { incr j } {
      set used 0
      for { set a -1 } { $a <= 1 } { incr a } {
        for { set b -1 } { $b <= 1 } { incr b } {
          set key "[expr { $i + $a }] [expr { $j + $b }]"
          if { [dict exists $::used_area $key] } {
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
      set cost [expr { hypot($cx - $x, $cy - $y) + [ord::microns_to_dbu 300] * (1.0 - $free) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $cx $cy]
      }
    }
  }
  return $best
}

# A write register's output may stand far from the compare. The compare then takes the value
# from the net of the register's buffer chain that passes nearest, in the same polarity.
proc net_distance { net x y } {
  set best 1e18
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set best [expr { min($best, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) }]
  }
  return $best
}

proc value_tap { net x y } {
  set best $net
  set best_distance [net_distance $net $x $y]
  set frontier [list [list $net 0]]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { [$iterm getIoType] ne "INPUT" || ![regexp {__(buf|inv)_[0-9]+$} $master -> kind] } {
          continue
        }
        set output [[$iterm getInst] findITerm [expr { $kind eq "buf" ? "X" : "Y" }]]
        set onward [$output getNet]
        if { $onward eq "NULL" } {
          continue
        }
        set polarity [expr { $inverted ^ ($kind eq "inv") }]
        lappend next [list $onward $polarity]
        if { !$polarity && [net_distance $onward $x $y] < $best_distance } {
          set best $onward
          set best_distance [net_distance $onward $x $y]
        }
      }
    }
    set frontier $next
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

# LANE CLAMP ENABLE
# Each lane takes the enable inverted from the spare inverter of the spare group beside its p22
# registers. A buffer beside the spare carries it on to both compares, so that the spare drives
# that buffer alone, and a repeater halfway takes it on to the p11 compare. The enable reaches
# the two spares through a repeater halfway between its register and them.
set spares {}
foreach spare_group {lane0_lower lane1_upper} {
  lappend spares [$block findInst spare_${spare_group}_4]
}
lassign [centre $spares] spares_x spares_y
lassign [centre [list [$block findInst u_registers.clamp_enable_buffer]]] x y
set clamp_spread [add_net u_registers.clamp_enable_spread]
lassign [roomy_site [expr { ($x + $spares_x) / 2 }] [expr { ($y + $spares_y) / 2 }]] x y
add_cell revb_cell_clamp_enable_repeater buf_16 $x $y [list A $clamp_driven X $clamp_spread]
set enable_inverted [dict create]
foreach lane $lanes spare $spares {
  set tied [[$spare findITerm A] getNet]
  set inverted [add_net revb_lane${lane}_clamp_enable_inverted]
  $spare setDoNotTouch 0
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $clamp_spread
  [$spare findITerm Y] connect $inverted
  $spare setDoNotTouch 1
  lappend touched_nets $tied $inverted
  lassign [centre [list $spare]] x y
  set north [add_net revb_lane${lane}_p11_clamp_enable_inverted]
  add_cell revb_cell_lane${lane}_p11_clamp_enable_buffer buf_16 $x $y [list A $inverted X $north]
  lassign [register_centre "g_lane\[$lane\].u_lane" s6_p11 [bits 0 23]] p11_x p11_y
  lassign [roomy_site [expr { ($x + $p11_x) / 2 }] [expr { ($y + $p11_y) / 2 }]] x y
  set onward [add_net revb_lane${lane}_p11_clamp_enable_onward]
  add_cell revb_cell_lane${lane}_p11_clamp_enable_repeater buf_8 $x $y [list A $north X $onward]
  dict set enable_inverted $lane p22 $north
  dict set enable_inverted $lane p11 $onward
}

# FLOOR COPIES
# The floor is P_INIT >>> 8 from the lane's own copy of P_INIT, so its bits 15 to 23 are all
# the sign of P_INIT. Each region gets its own copy of P_INIT bits 8 to 23, made at the lane's
# P_INIT registers: inverted where a maj3 takes the bit, buffered where a carry group starts
# and for the sign, since a buffer loads the register less. The sign has a third copy for the
# p22 bits in macro 3, and a register far from the others first gets a buffer of its own.
set group_starts {0 3 7 11}
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  lassign [register_centre $prefix s0_p_init [bits 8 22]] centre_x centre_y
  for { set bit 8 } { $bit < 24 } { incr bit } {
    set register "$prefix.s0_p_init\[$bit\]\$_DFF_P_"
    set source [q_net $register]
    lassign [centre [list [$block findInst $register]]] x y
    if { hypot($x - $centre_x, $y - $centre_y) > [ord::microns_to_dbu 100] } {
      set trunk [add_net revb_lane${lane}_floor_trunk_[expr { $bit - 8 }]]
      add_cell revb_cell_lane${lane}_floor_trunk_[expr { $bit - 8 }] buf_8 $x $y [list A $source X $trunk]
      set source $trunk
      lassign [list $centre_x $centre_y] x y
    }
    set index [expr { $bit - 8 }]
    set inverted [expr { $index < 15 && [lsearch $group_starts $index] < 0 }]
    set regions {p11 p22}
    if { $bit == 23 } {
      lappend regions sign3
    }
    foreach region $regions {
      if { $inverted } {
        set net [add_net revb_lane${lane}_${region}_floor_inverted_$index]
        set master inv_8
        add_cell revb_cell_lane${lane}_${region}_floor_inverter_$index $master $x $y [list A $source Y $net]
      } else {
        set net [add_net revb_lane${lane}_${region}_floor_$index]
        set master buf_12
        add_cell revb_cell_lane${lane}_${region}_floor_buffer_$index $master $x $y [list A $source X $net]
      }
      dict set floor_copy $lane $region $index [list $net $inverted]
    }
  }
}

# FLOOR COMPARE AND MUX
# a >= floor, signed: the low 15 bits by carry select (carry of a + ~floor + 1, maj3 ripples),
# then ~a[23] & (any | carry) for a floor of 0 or more and ~a[23] | (all & carry) for a negative
# one, with any and all over a[22:15]. The compare gives keep = ~select, a >= floor or the
# clamp off.
set groups {{0 3} {3 4} {7 4} {11 4}}
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  foreach term $terms {
    set name revb_lane${lane}_$term
    set cells revb_cell_lane${lane}_$term
    lassign [roomy_site {*}[register_centre $prefix s6_$term [bits 0 23]]] x y
    set value {}
    for { set bit 0 } { $bit < 24 } { incr bit } {
      lappend value [value_tap [q_net "$prefix.s6_$term\[$bit\]\$_DFF_P_"] $x $y]
    }

    # p22's write pins in macro 2 face the channel that runs from the P_INIT copies, and its
    # write registers stand on the far side of macro 2. Each p22 copy runs along the channel to
    # its multiplexer, and a repeater where the gap between macros 2 and 3 meets the channel
    # takes it on through the gap to the compare.
    if { $term eq "p22" } {
      set pins {}
      foreach bit [bits 0 15] {
        lappend pins [dict get $pin_of $lane $term $bit]
      }
      lassign [centre $pins] pins_x pins_y
      set west [[$block findInst "g_lane\[$lane\].u_lane.u_state.g_word\[2\].u_sram"] getBBox]
      set east [[$block findInst "g_lane\[$lane\].u_lane.u_state.g_word\[3\].u_sram"] getBBox]
      lassign [roomy_site [expr { ([$west xMax] + [$east xMin]) / 2.0 }] [face_row $west $pins_y]] gap_x gap_y
      puts "Lane $lane p22 repeaters at [ord::dbu_to_microns [expr {int($gap_x)}]] [ord::dbu_to_microns [expr {int($gap_y)}]] um"
      for { set bit 0 } { $bit < 16 } { incr bit } {
        lassign [dict get $floor_copy $lane p22 $bit] net inverted
        set onward [add_net [$net getName]_onward]
        add_cell revb_cell_lane${lane}_p22_floor_onward_$bit buf_8 $gap_x $gap_y [list A $net X $onward]
        dict set floor_copy $lane p22_macro $bit [list $net $inverted]
        dict set floor_copy $lane p22 $bit [list $onward $inverted]
      }
    }
    set floor {}
    for { set bit 0 } { $bit < 16 } { incr bit } {
      lappend floor [lindex [dict get $floor_copy $lane $term $bit] 0]
    }
    set sign [lindex $floor 15]

    # Low 15 bits
    set carry {}
    foreach group $groups {
      lassign $group low size
      set ends {}
      foreach carry_in {0 1} {
        if { $low == 0 && $carry_in == 0 } {
          continue
        }
        set net [add_net ${name}_carry${carry_in}_$low]
        if { $carry_in } {
          add_cell ${cells}_carry1_$low nand2b_2 $x $y [list A_N [lindex $value $low] B [lindex $floor $low] Y $net]
        } else {
          add_cell ${cells}_carry0_$low nor2b_2 $x $y [list A [lindex $floor $low] B_N [lindex $value $low] Y $net]
        }
        for { set bit [expr { $low + 1 }] } { $bit < $low + $size } { incr bit } {
          set previous $net
          set net [add_net ${name}_carry${carry_in}_$bit]
          add_cell ${cells}_carry${carry_in}_$bit maj3_2 $x $y \
            [list A [lindex $value $bit] B [lindex $floor $bit] C $previous X $net]
        }
        lappend ends $net
      }
      if { $low == 0 } {
        set carry [lindex $ends 0]
      } else {
        lassign $ends generate select_generate
        set net [add_net ${name}_carry_[expr { $low + $size - 1 }]]
        add_cell ${cells}_carry_[expr { $low + $size - 1 }] a21o_2 $x $y \
          [list A1 $select_generate A2 $carry B1 $generate X $net]
        set carry $net
      }
    }

    # Bits 15 to 22
    foreach { kind first_gate last_gate } { any nor4_2 nand2_2 all nand4_2 nor2_2 } {
      set halves {}
      foreach half {low high} half_bits {{15 16 17 18} {19 20 21 22}} {
        set net [add_net ${name}_${kind}_$half]
        set connections {}
        foreach pin {A B C D} bit $half_bits {
          lappend connections $pin [lindex $value $bit]
        }
        add_cell ${cells}_${kind}_$half $first_gate $x $y [concat $connections [list Y $net]]
        lappend halves $net
      }
      set net [add_net ${name}_$kind]
      add_cell ${cells}_$kind $last_gate $x $y [list A [lindex $halves 0] B [lindex $halves 1] Y $net]
      set high_part($kind) $net
    }

    # Sign bits and select
    # The enable joins the two halves ahead of the sign mux, off the carry path, so the mux
    # gives the inverted select itself.
    set enable_n [dict get $enable_inverted $lane $term]
    set any_or_off [add_net ${name}_any_or_off]
    add_cell ${cells}_any_or_off or2_2 $x $y [list A $high_part(any) B $enable_n X $any_or_off]
    set top_and_on [add_net ${name}_top_and_on]
    add_cell ${cells}_top_and_on and2b_2 $x $y [list A_N $enable_n B [lindex $value 23] X $top_and_on]
    set positive [add_net ${name}_keep_positive]
    add_cell ${cells}_keep_positive o21ba_2 $x $y \
      [list A1 $any_or_off A2 $carry B1_N $top_and_on X $positive]
    set negative [add_net ${name}_keep_negative]
    add_cell ${cells}_keep_negative a21bo_2 $x $y \
      [list A1 $high_part(all) A2 $carry B1_N $top_and_on X $negative]
    set select_gate [add_net ${name}_select_inverted_gate]
    add_cell ${cells}_select_gate mux2_4 $x $y [list A0 $positive A1 $negative S $sign X $select_gate]
    set select $select_gate
    if { $term eq "p22" } {
      set select [add_net ${name}_select_inverted]
      add_cell ${cells}_select_driver buf_16 $x $y [list A $select_gate X $select]
    }

    # One select buffer per macro, and one multiplexer at each write data pin. An inverted floor
    # bit goes to an a2bb2o, pin = (floor & select) | (a & ~select), a true one to a mux2. p22's
    # macro 3 takes its select from macro 2's buffer, along the channel that joins their pins,
    # so that the compare's select net runs to macro 2 alone.
    set feed $select
    set by_macro [dict create]
    for { set bit 0 } { $bit < 24 } { incr bit } {
      dict lappend by_macro [[[dict get $pin_of $lane $term $bit] getInst] getName] $bit
    }
    dict for { macro macro_bits } $by_macro {
      set pins {}
      foreach bit $macro_bits {
        lappend pins [dict get $pin_of $lane $term $bit]
      }
      lassign [centre $pins] pin_x pin_y
      set macro_box [[$block findInst $macro] getBBox]
      set row_y [face_row $macro_box $pin_y]
      set word [regsub {.*g_word\\?\[([0-9]+)\\?\].*} $macro {\1}]
      set macro_select [add_net ${name}_select_inverted_$word]
      add_cell ${cells}_select_buffer_$word buf_12 $pin_x $row_y [list A $feed X $macro_select]
      set feed $macro_select
      set region $term
      if { $term eq "p22" } {
        set region [expr { [lindex $macro_bits 0] >= 16 ? "sign3" : "p22_macro" }]
      }
      foreach bit $macro_bits {
        set pin [dict get $pin_of $lane $term $bit]
        set stored [$pin getNet]
        set clamped [add_net ${name}_value_$bit]
        set pin_box [$pin getBBox]
        $pin disconnect
        $pin connect $clamped
        lassign [dict get $floor_copy $lane $region [expr { min($bit, 15) }]] floor_net inverted
        if { $inverted } {
          add_cell ${cells}_mux_$bit a2bb2o_2 [$pin_box xMin] $row_y [list \
            A1_N $floor_net A2_N $macro_select B1 $stored B2 $macro_select X $clamped]
        } else {
          add_cell ${cells}_mux_$bit mux2_2 [$pin_box xMin] $row_y [list \
            A0 $floor_net A1 $stored S $macro_select X $clamped]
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
set destroyed 0
set changed [open $output/changed_nets.txt w]
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts $changed [$net getName]
}
close $changed
puts "Wires destroyed on $destroyed nets, [llength [lsort -unique $touched_nets]] nets to route."
global_route -end_incremental -congestion_report_file $output/congestion.rpt

# AFTER
read_unchanged_parasitics $output
# The floor's two-cycle paths are constrained once its cells exist.
read_sdc $::env(REVISION_SDC)
report_s6 after
report_worst after
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WRITE
set cells [open $output/added_cells.txt w]
foreach inst $added {
  puts $cells [$inst getName]
}
close $cells
write_def $output/revb_patched.def
write_verilog $output/revb_patched.v

# LOAD
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PARASITICS)
set_thread_count 4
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
estimate_parasitics -placement
report_s6 before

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
# The new bit copies the cone of CONTROL.enable with bit 1 of the ring data in place of bit 0:
# D = reset ? 0 : (hold ? Q : data), where the o22ai takes the reset on A1, the hold gate
# (nand of Q and not-selected) on A2, the load gate (nand of data and not-reset) on B1 and
# not-reset and not-selected on B2.
set enable [$block findInst {u_registers.enable$_DFFE_PP_}]
set enable_q [[$enable findITerm Q] getNet]
set next_gate [[[[$enable findITerm D] getNet] getFirstOutput] getInst]
if { [[$next_gate getMaster] getName] ne "sky130_fd_sc_hd__o22ai_1" } {
  error "CONTROL.enable is not loaded through the expected o22ai."
}
set hold_gate [[[[$next_gate findITerm A2] getNet] getFirstOutput] getInst]
set load_gate [[[[$next_gate findITerm B1] getNet] getFirstOutput] getInst]
if { [[$hold_gate findITerm A] getNet] ne $enable_q } {
  error "The hold gate of CONTROL.enable does not take its output on A."
}
set not_selected [[$hold_gate findITerm B] getNet]
lassign [trace_source [[$load_gate findITerm A] getNet]] data_source data_inverted
if { [string map {\\ {}} [$data_source getName]] ne {u_ring.buffer_data[0]} || $data_inverted } {
  error "The load gate of CONTROL.enable does not take ring data bit 0 on A."
}
set not_reset [[$load_gate findITerm B] getNet]
set ring_data_bit [$block findNet {u_ring.buffer_data\[1\]}]
if { $ring_data_bit eq "NULL" } {
  error "No net for ring data bit 1."
}

lassign [centre [list $enable]] x y
set clamp [add_net u_registers.clamp_enable]
set clamp_hold [add_net u_registers.clamp_enable_hold]
set clamp_load [add_net u_registers.clamp_enable_load]
set clamp_next [add_net u_registers.clamp_enable_next]
add_cell u_registers.clamp_enable_hold_gate nand2_1 $x $y [list A $clamp B $not_selected Y $clamp_hold]
add_cell u_registers.clamp_enable_load_gate nand2_1 $x $y [list A $ring_data_bit B $not_reset Y $clamp_load]
add_cell u_registers.clamp_enable_next_gate o22ai_1 $x $y [list \
  A1 [[$next_gate findITerm A1] getNet] A2 $clamp_hold B1 $clamp_load B2 [[$next_gate findITerm B2] getNet] Y $clamp_next]

# The register follows CONTROL.enable on its chain and on its clock leaf.
set chain_next {}
foreach iterm [$enable_q getITerms] {
  if { [[$iterm getMTerm] getName] eq "SCD" } {
    lappend chain_next $iterm
  }
}
foreach iterm $chain_next {
  $iterm disconnect
  $iterm connect $clamp
}
add_cell u_registers.clamp_enable_reg sdfxtp_1 $x $y [list \
  CLK [[$enable findITerm CLK] getNet] D $clamp_next SCD $enable_q SCE [[$enable findITerm SCE] getNet] Q $clamp]
set clamp_driven [add_net u_registers.clamp_enable_buffered]
add_cell u_registers.clamp_enable_buffer buf_16 $x $y [list A $clamp X $clamp_driven]

# LANE CLAMP ENABLE
# Each lane takes the enable through the spare inverter of its group nearest the control
# register, and a buffer next to it for each term, so the select gates get it inverted.
set clamp_inverted [dict create]
foreach lane $lanes spare_group {lane0_lower lane1_upper} {
  set spare [$block findInst spare_${spare_group}_4]
  set tied [[$spare findITerm A] getNet]
  set inverted [add_net revb_lane${lane}_clamp_enable_inverted]
  $spare setDoNotTouch 0
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $clamp_driven
  [$spare findITerm Y] connect $inverted
  $spare setDoNotTouch 1
  lappend touched_nets $tied $inverted
  lassign [centre [list $spare]] x y
  foreach term $terms {
    set net [add_net revb_lane${lane}_${term}_clamp_enable_inverted]
    add_cell revb_cell_lane${lane}_${term}_clamp_enable_buffer buf_8 $x $y [list A $inverted X $net]
    dict set clamp_inverted $lane $term $net
  }
}

# FLOOR COMPARE AND MUX
# The floor is P_INIT >>> 8, taken from the lane's own copy of P_INIT, so its bits 15 to 23 are
# all the sign of P_INIT. a >= floor, signed, splits into a carry-select compare of the low 15
# bits (carry of a + ~floor + 1, maj3 ripples), an OR and an AND of a[22:15], and the sign bits.
set groups {{0 2} {2 2} {4 2} {6 3} {9 3} {12 3}}
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  set lane_name revb_lane$lane
  set lane_cells revb_cell_lane$lane

  # Floor bits are buffered once at the P_INIT copy and run to both terms.
  set floor {}
  for { set bit 8 } { $bit < 24 } { incr bit } {
    set register "$prefix.s0_p_init\[$bit\]\$_DFF_P_"
    lassign [centre [list [$block findInst $register]]] x y
    set net [add_net ${lane_name}_floor_[expr { $bit - 8 }]]
    add_cell ${lane_cells}_floor_buffer_[expr { $bit - 8 }] buf_16 $x $y [list A [q_net $register] X $net]
    lappend floor $net
  }
  set sign [lindex $floor end]
  while { [llength $floor] < 24 } {
    lappend floor $sign
  }

  foreach term $terms {
    set name ${lane_name}_$term
    set cells ${lane_cells}_$term
    set registers {}
    set value {}
    for { set bit 0 } { $bit < 24 } { incr bit } {
      lappend registers [$block findInst "$prefix.s6_$term\[$bit\]\$_DFF_P_"]
      lappend value [q_net "$prefix.s6_$term\[$bit\]\$_DFF_P_"]
    }
    lassign [centre $registers] x y

    # Low 15 bits
    # The first bit of each group takes the floor bit itself through nand2b and nor2b, the
    # others an inverted copy into maj3.
    set inverted {}
    for { set bit 0 } { $bit < 15 } { incr bit } {
      if { [lsearch -index 0 $groups $bit] >= 0 } {
        lappend inverted {}
        continue
      }
      set net [add_net ${name}_floor_inverted_$bit]
      add_cell ${cells}_floor_inverter_$bit inv_2 $x $y [list A [lindex $floor $bit] Y $net]
      lappend inverted $net
    }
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
          add_cell ${cells}_carry${carry_in}_$bit maj3_1 $x $y \
            [list A [lindex $value $bit] B [lindex $inverted $bit] C $previous X $net]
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
    foreach { kind first_gate last_gate } { any nor4_1 nand2_1 all nand4_1 nor2_1 } {
      set halves {}
      foreach half {low high} bits {{15 16 17 18} {19 20 21 22}} {
        set net [add_net ${name}_${kind}_$half]
        set connections {}
        foreach pin {A B C D} bit $bits {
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
    # a >= floor is high | (carry & propagate), with high = ~a[23] & (sign | any) and
    # propagate = sign ? all : ~a[23]. The select is its complement gated by the enable.
    set term_sign [add_net ${name}_sign]
    add_cell ${cells}_sign_buffer buf_4 $x $y [list A $sign X $term_sign]
    set sign_or_any [add_net ${name}_sign_or_any]
    add_cell ${cells}_sign_or_any or2_1 $x $y [list A $term_sign B $high_part(any) X $sign_or_any]
    set high [add_net ${name}_high]
    add_cell ${cells}_high and2b_1 $x $y [list A_N [lindex $value 23] B $sign_or_any X $high]
    set top_inverted [add_net ${name}_top_inverted]
    add_cell ${cells}_top_inverter inv_1 $x $y [list A [lindex $value 23] Y $top_inverted]
    set propagate [add_net ${name}_propagate]
    add_cell ${cells}_propagate mux2_1 $x $y [list A0 $top_inverted A1 $high_part(all) S $term_sign X $propagate]
    set select_gate [add_net ${name}_select_gate]
    add_cell ${cells}_select_gate a211oi_2 $x $y \
      [list A1 $propagate A2 $carry B1 $high C1 [dict get $clamp_inverted $lane $term] Y $select_gate]
    set select [add_net ${name}_select]
    add_cell ${cells}_select_driver buf_16 $x $y [list A $select_gate X $select]

    # One select buffer per macro, and one mux at each write data pin.
    set by_macro [dict create]
    for { set bit 0 } { $bit < 24 } { incr bit } {
      dict lappend by_macro [[[dict get $pin_of $lane $term $bit] getInst] getName] $bit
    }
    dict for { macro bits } $by_macro {
      set pins {}
      foreach bit $bits {
        lappend pins [dict get $pin_of $lane $term $bit]
      }
      lassign [centre $pins] pin_x pin_y
      set macro_box [[$block findInst $macro] getBBox]
      set outward [expr { $pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1 }]
      set edge [expr { $outward > 0 ? [$macro_box yMax] : [$macro_box yMin] }]
      set row_y [expr { $edge + $outward * [ord::microns_to_dbu 12] }]
      set word [regsub {.*g_word\\?\[([0-9]+)\\?\].*} $macro {\1}]
      set macro_select [add_net ${name}_select_$word]
      add_cell ${cells}_select_buffer_$word buf_8 $pin_x $row_y [list A $select X $macro_select]
      set macro_sign $sign
      if { [lindex $bits end] >= 15 } {
        set macro_sign [add_net ${name}_sign_$word]
        add_cell ${cells}_sign_buffer_$word buf_4 $pin_x $row_y [list A $sign X $macro_sign]
      }
      foreach bit $bits {
        set pin [dict get $pin_of $lane $term $bit]
        set stored [$pin getNet]
        set clamped [add_net ${name}_value_$bit]
        set pin_box [$pin getBBox]
        $pin disconnect
        $pin connect $clamped
        add_cell ${cells}_mux_$bit mux2_2 [$pin_box xMin] $row_y \
          [list A0 $stored A1 [expr { $bit < 15 ? [lindex $floor $bit] : $macro_sign }] S $macro_select X $clamped]
      }
    }
  }
}
puts "ECO cells added: [llength $added]"

# NETLIST FOR THE LOGIC CHECK
write_verilog $output/revb_edited.v

# LEGALIZE NEW CELLS
# Every other instance is locked for the legalizer and gets its own status back afterwards.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set statuses {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells $inst] && [$inst isPlaced] } {
    lappend statuses $inst [$inst getPlacementStatus] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
foreach { inst status location } $statuses {
  $inst setPlacementStatus $status
  if { [$inst getLocation] ne $location } {
    incr moved
  }
}
puts "ECO cells moved: $moved"
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# AFTER, ESTIMATED
estimate_parasitics -placement
report_s6 "after, placement estimate"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $output/revb_placed.odb
if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 0 } {
  exit
}

# ROUTE
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Wires destroyed on $destroyed nets."
global_route -end_incremental -congestion_report_file $output/congestion.rpt
estimate_parasitics -global_routing
report_s6 "after, global route"

detailed_route -output_drc $output/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

# WRITE
write_db $output/revb_routed.odb
write_def $output/revb_routed.def
write_verilog $output/revb_routed.v

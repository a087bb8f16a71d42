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
source $::env(ECO_NETS)

set block [ord::get_db_block]
set touched_nets {}
set connected {}

report_worst before
report_checks -path_delay max -format end -group_path_count 3
set before [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]

proc instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "No instance $name."
  }
  return $inst
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The instance of a list nearest a point, and its distance.
proc nearest { instances x y } {
  set best ""
  set best_distance 1e18
  foreach inst $instances {
    lassign [centre_of $inst] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The net of the finder's list for a function, in the polarity asked for, whose driver is a gate
# nearest the point given. A register's own output is left out, since the RTL's signal may be a
# gate after it (the core reset passes the scan multiplexer). A gate of drive 1 other than a
# buffer is taken only where the function has no other net, since it has little load to spare.
proc function_net { key inverted x y } {
  set strong [dict create]
  foreach { name polarity } $::eco_net($key) {
    set driver [[$::block findNet $name] getFirstOutput]
    if { $polarity == $inverted && $driver ne "NULL" } {
      set master [[[$driver getInst] getMaster] getName]
      if { ![regexp {__s?e?df} $master] && ([regexp {__(buf|clkbuf|inv|clkinv)_} $master] || ![regexp {_1$} $master]) } {
        dict set strong $name 1
      }
    }
  }
  set net_of [dict create]
  foreach { name polarity } $::eco_net($key) {
    if { $polarity != $inverted } {
      continue
    }
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      error "Net $name of $key is not in the layout."
    }
    set driver [$net getFirstOutput]
    if { [dict size $strong] > 0 && ![dict exists $strong $name] } {
      continue
    }
    if { $driver ne "NULL" && ![regexp {__s?e?df} [[[$driver getInst] getMaster] getName]] } {
      dict set net_of [$driver getInst] $net
    }
  }
  lassign [nearest [dict keys $net_of] $x $y] driver distance
  if { $driver eq "" } {
    error "No net for $key with inversion $inverted."
  }
  set net [dict get $net_of $driver]
  puts [format "Net for %s%s: %s, driven %.0f um from the spares" [expr { $inverted ? "not " : "" }] $key \
    [$net getName] [ord::dbu_to_microns [expr { int($distance) }]]]
  return $net
}

# Connect a pin to a net, taking it off the net it had. Both nets are rerouted.
proc rewire { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "No pin $pin on [$inst getName]."
  }
  # Spare gates are dont_touch, which the database also holds against a new connection.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::touched_nets $net
  if { [string match spare_* [$inst getName]] } {
    lappend ::connected $inst
  }
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    error "Net $name exists."
  }
  return $net
}

# SPARES
# The flag and its read-back take the register group's spares: one scan flop, three mux2, two
# nand2 (three where the COMMAND decode is joined), two nor2 and two inverters. Each function
# takes the spare of its kind nearest the pins it joins, so that a net from a weak gate, such as
# the snapshot strobe, stays short.
set pool [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_register_[0-9]+$} [$inst getName]] } {
    dict lappend pool [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $inst
  }
}
set tie [instance spare_register_tie]
lassign [centre_of $tie] spare_x spare_y

proc take { kind points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] / double([llength $points]) }]
    set y [expr { $y + [lindex $point 1] / double([llength $points]) }]
  }
  if { ![dict exists $::pool $kind] || [llength [dict get $::pool $kind]] == 0 } {
    error "No spare $kind is left in the register group."
  }
  lassign [nearest [dict get $::pool $kind] $x $y] spare distance
  dict set ::pool $kind [lsearch -all -inline -not -exact [dict get $::pool $kind] $spare]
  puts [format "Spare %s (%s) for the point %.0f %.0f um, %.0f um from it" [$spare getName] $kind \
    [ord::dbu_to_microns [expr { int($x) }]] [ord::dbu_to_microns [expr { int($y) }]] \
    [ord::dbu_to_microns [expr { int($distance) }]]]
  return $spare
}

proc driver_at { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    error "Net [$net getName] has no driver."
  }
  return [centre_of [$driver getInst]]
}

# FUNCTION NETS
# Where no net carries the whole COMMAND address decode, the group's third nand2 joins the two
# decode nets whose AND it is.
if { [llength $::eco_net(command_address)] > 0 } {
  set not_command [function_net command_address 1 $spare_x $spare_y]
} else {
  set parts [lmap name $::eco_parts(command_address) { $block findNet $name }]
  set decode_gate [take nand2_2 [lmap part $parts { driver_at $part }]]
  set not_command [new_net reva1_not_command]
  rewire $decode_gate A [lindex $parts 0]
  rewire $decode_gate B [lindex $parts 1]
  rewire $decode_gate Y $not_command
}
set not_busy [function_net busy 1 $spare_x $spare_y]
set write [function_net write 0 $spare_x $spare_y]
set start_record [function_net start_record 0 $spare_x $spare_y]
set start_snapshot [function_net start_snapshot 0 $spare_x $spare_y]
set core_reset [function_net core_reset 0 $spare_x $spare_y]
# Where the identity decode is carried in inverted polarity alone, its multiplexer takes its
# inputs the other way round.
set identity_inverted 1
foreach { name polarity } $::eco_net(identity_address) {
  if { $polarity == 0 } {
    set identity_inverted 0
  }
}
set identity [function_net identity_address $identity_inverted $spare_x $spare_y]

# Load that each function net's driver can still take, before the change.
foreach net [list $not_command $not_busy $write $start_record $start_snapshot $core_reset $identity] {
  report_check_types -max_capacitance -verbose -net [$net getName] -digits 4
}

# Each return register is a flop with a data enable, the access strobe, and takes the read data
# on its D pin in true polarity.
proc read_data_pin { bit } {
  set register [instance "u_ring.return_data\\\[$bit\\\]\$_DFFE_PP_"]
  if { [$register findITerm DE] eq "NULL" || [[[$register findITerm D] getNet] getFirstOutput] eq "NULL" } {
    error "Return register $bit does not take its read data through a data enable."
  }
  return [$register findITerm D]
}
set command_pin [read_data_pin 1]
set identity_pin [read_data_pin 5]
set command_point [centre_of [$command_pin getInst]]
set identity_point [centre_of [$identity_pin getInst]]

# The snapshot strobe's nor4_1 has 17 fF left, so its gate stands nearest it alone.
set busy_gate [take nor2_2 [list [driver_at $not_command] [driver_at $not_busy]]]
set start_gate [take nor2_2 [list [driver_at $start_snapshot]]]
set set_gate [take nand2_2 [list [driver_at $write] [centre_of $busy_gate]]]
set flag [take sdfrtp_1 [list [centre_of $set_gate] [centre_of $start_gate] $command_point]]
set hold_gate [take nand2_2 [list [centre_of $flag] [centre_of $start_gate]]]
set next_mux [take mux2_2 [list [driver_at $core_reset] [centre_of $set_gate] [centre_of $hold_gate]]]
set next_inverter [take inv_2 [list [centre_of $next_mux] [centre_of $flag]]]
set read_mux [take mux2_2 [list $command_point [driver_at $not_command]]]
set identity_mux [take mux2_2 [list $identity_point [driver_at $identity]]]
lassign [centre_of $flag] flag_x flag_y

# SCAN AND CLOCK
# The flag joins the chain ahead of the nearest scan flop on an ungated leaf of clk, and takes that
# flop's clock leaf and scan enable, so that the new shift paths see the leaf's own skew only.
proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list [$net getName] 0]
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {dlclkp} $master] } {
      return [list [$net getName] 1]
    }
    if { ![regexp {__clk(buf|inv|dlybuf)|__buf_|__inv_} $master] } {
      return [list [$net getName] 0]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![regexp {__sdf[a-z]+_[0-9]+$} [[$inst getMaster] getName]] } {
    continue
  }
  if { [clock_root [[$inst findITerm CLK] getNet]] eq {clk 0} } {
    lappend scan_flops $inst
  }
}
lassign [nearest $scan_flops $flag_x $flag_y] follower follower_distance
if { $follower eq "" } {
  error "No scan flop on an ungated leaf of clk."
}
set leaf [[$follower findITerm CLK] getNet]
set chain_in [[$follower findITerm SCD] getNet]
puts [format "Chain: the flag goes ahead of %s, %.0f um away, on leaf %s" [$follower getName] \
  [ord::dbu_to_microns [expr { int($follower_distance) }]] [$leaf getName]]

# COMMAND LOST
# next = busy write ? 1 : (lost and no start ? not in reset : 0), from the finder's nets. The
# mux takes the core reset where the flag holds, since the write and start nets are already low
# in reset.
set lost [new_net reva1_command_lost]
set busy_command [new_net reva1_busy_command]
set set_n [new_net reva1_lost_set_n]
set no_start [new_net reva1_no_start]
set hold_n [new_net reva1_lost_hold_n]
set next_n [new_net reva1_lost_next_n]
set next [new_net reva1_lost_next]
set high [new_net spare_register_high]

rewire $busy_gate A $not_command
rewire $busy_gate B $not_busy
rewire $busy_gate Y $busy_command
rewire $set_gate A $busy_command
rewire $set_gate B $write
rewire $set_gate Y $set_n
rewire $start_gate A $start_record
rewire $start_gate B $start_snapshot
rewire $start_gate Y $no_start
rewire $hold_gate A $lost
rewire $hold_gate B $no_start
rewire $hold_gate Y $hold_n
rewire $next_mux A0 $core_reset
rewire $next_mux A1 $set_n
rewire $next_mux S $hold_n
rewire $next_mux X $next_n
rewire $next_inverter A $next_n
rewire $next_inverter Y $next

rewire $tie HI $high
rewire $flag D $next
rewire $flag RESET_B $high
rewire $flag CLK $leaf
rewire $flag SCE [[$follower findITerm SCE] getNet]
rewire $flag SCD $chain_in
rewire $flag Q $lost
rewire $follower SCD $lost

# READ BACK
# COMMAND bit 1 takes the flag when the address is COMMAND, and ID bit 5 (revision field 2)
# reads 1 when the address is ID.
set command_data [$command_pin getNet]
set command_read [new_net reva1_command_read]
rewire $read_mux A0 $lost
rewire $read_mux A1 $command_data
rewire $read_mux S $not_command
rewire $read_mux X $command_read
rewire [$command_pin getInst] D $command_read

set identity_data [$identity_pin getNet]
set identity_read [new_net reva1_identity_read]
rewire $identity_mux [expr { $identity_inverted ? "A1" : "A0" }] $identity_data
rewire $identity_mux [expr { $identity_inverted ? "A0" : "A1" }] $high
rewire $identity_mux S $identity
rewire $identity_mux X $identity_read
rewire [$identity_pin getInst] D $identity_read

# GLOBAL ROUTE
# The changed nets are routed globally here only for timing. Their wiring comes from a session of
# its own, in which every other net is held.
set_routing_layers -signal met1-met4 -clock met1-met4
global_route -start_incremental
set touched_nets [lsort -unique $touched_nets]
set changed [open $output/changed_nets.txt w]
foreach net $touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed [$net getName]
}
close $changed
puts "Spares connected: [llength [lsort -unique $connected]], nets to route: [llength $touched_nets]"
global_route -end_incremental -congestion_report_file $output/congestion.rpt

# AFTER
read_unchanged_parasitics $output
report_worst after
# Each changed net's driver and the span of its pins, half the perimeter of their box.
foreach net $touched_nets {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  puts [format "Changed net %-36s from %-26s %-24s pins %3d, span %6.0f um" [$net getName] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $xs] [ord::dbu_to_microns $span]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins [$flag getName]/D] -fields {cap slew} -digits 3
report_checks -path_delay max -through [get_pins [$read_mux getName]/X] -fields {cap slew} -digits 3
report_checks -path_delay max -through [get_pins [$identity_mux getName]/X] -fields {cap slew} -digits 3
report_checks -path_delay min -through [get_pins [$follower getName]/SCD] -fields {cap slew} -digits 3

# VERDICT
# Detailed routing starts only from a change whose nets and whole layout meet timing and that
# adds no electrical violation. This session reads the start layout's worst slack within 2 ps of
# sign-off.
set changed_setup 1e9
set changed_hold 1e9
foreach net $touched_nets {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set changed_setup [expr { min($changed_setup, [get_property $pin slack_max]) }]
  set changed_hold [expr { min($changed_hold, [get_property $pin slack_min]) }]
}
set verdict [open $output/verdict.txt w]
puts $verdict [format "changed_setup_slack_ns %.3f" $changed_setup]
puts $verdict [format "changed_hold_slack_ns %.3f" $changed_hold]
puts $verdict [format "worst_setup_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $verdict [format "worst_hold_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $verdict "added_slew_violations [expr { [sta::max_slew_violation_count] - [dict get $before slew] }]"
puts $verdict "added_capacitance_violations [expr { [sta::max_capacitance_violation_count] - [dict get $before capacitance] }]"
puts $verdict "added_fanout_violations [expr { [sta::max_fanout_violation_count] - [dict get $before fanout] }]"
close $verdict

# WRITE
# The route step frees the wires over the cells in this list, which it calls added.
set file [open $output/added_cells.txt w]
foreach inst [lsort -unique $connected] {
  puts $file [$inst getName]
}
close $file
write_def $output/reva1_patched.def
write_verilog $output/reva1_patched.v
write_db $output/reva1_patched.odb

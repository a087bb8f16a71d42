set_thread_count 4

# LOAD
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
set file [open $::env(NETLIST)]
while { [gets $file line] >= 0 && ![regexp {^module (\S+)} $line -> top] } {}
close $file
link_design $top
read_spef $::env(SPEF)
read_sdc $::env(SDC)

proc ns { seconds } {
  return [format %.6f [expr { $seconds * 1e9 }]]
}

set out [open $::env(PORTS) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    puts $out [format "clock %s %s slew %s %s" [get_name $clock] [get_full_name $source] \
      [get_property $source slew_max_rise] [get_property $source slew_max_fall]]
  }
}

# INPUTS
# A check is taken from the data's arrival at the port, after the port's own driver, and from
# the capture clock's delay behind the clock port, as a Liberty constraint arc counts them.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      set slew [get_property $port slew_${side}_$edge]
      foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
        if { [$path is_unconstrained] } {
          continue
        }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set data [expr { [ns [$path data_arrival_time]] - $start }]
        set latency [ns [$path target_clk_delay]]
        set margin [ns [$path margin]]
        if { $check eq "setup" } {
          set value [expr { $data - $latency + $margin }]
        } else {
          set value [expr { $latency + $margin - $data }]
        }
        set kind [expr { [$path is_path_delay] ? "bound" : ([$path is_output_delay] ? "through" : "check") }]
        set clock [$path target_clk]
        set clock [expr { $clock in {"" NULL} ? "none" : [get_name $clock] }]
        puts $out [format "input %s %s %s %s %.6f slew %s %s" $name $clock $check $edge $value $slew $kind]
      }
    }
  }
}

# OUTPUTS
# Clock to output counts from the launching clock's edge at the clock port.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr { [[get_nets -of_objects $port] capacitance [sta::cmd_scene] max] * 1e12 }]
  foreach edge {rise fall} {
    foreach {side check} {max late min early} {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
        if { [$path is_unconstrained] } {
          continue
        }
        set clock [$path source_clk]
        if { $clock in {"" NULL} } {
          puts $out [format "output %s none %s %s 0 load %.6f unclocked" $name $check $edge $load]
          continue
        }
        set launch [ns [lindex [$clock waveform] 0]]
        set value [expr { [ns [$path data_arrival_time]] - $launch }]
        puts $out [format "output %s %s %s %s %.6f load %.6f check" $name [get_name $clock] \
          $check $edge $value $load]
      }
    }
  }
}
close $out

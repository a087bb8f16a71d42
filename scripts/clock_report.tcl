proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc verdict { name ok detail } {
  puts [format "%-4s %-10s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}

# Earliest and latest late arrival over pins, with the pins that have them.
proc spread { pins } {
  set earliest 1e9
  set latest -1e9
  set first ""
  set last ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $earliest } {
      set earliest $arrival
      set first [get_full_name $pin]
    }
    if { $arrival > $latest } {
      set latest $arrival
      set last [get_full_name $pin]
    }
  }
  return [list $earliest $latest $first $last]
}

proc print_group { name pins } {
  lassign [spread $pins] earliest latest first last
  puts [format "%-10s %6d %9.3f %9.3f %8.3f" $name [llength $pins] $earliest $latest \
    [expr { $latest - $earliest }]]
  puts "           earliest $first"
  puts "           latest   $last"
  return [list $earliest $latest]
}

set latency_limit [env_or LATENCY_LIMIT 4.0]
set skew_limit [env_or SKEW_LIMIT 0.6]
set ::failures 0

# LOAD
define_corners slow fast
foreach lib [env_or SLOW_LIBS ""] { read_liberty -corner slow $lib }
foreach lib [env_or FAST_LIBS ""] { read_liberty -corner fast $lib }
read_db $::env(ODB)
# The parasitics come before the constraints, as in sign-off's timing.
set ::clock_tree_built 1
if { [env_or SPEF ""] ne "" } {
  read_spef -corner slow $::env(SPEF)
} else {
  source [env_or PARASITICS flow/parasitics.tcl]
  estimate_parasitics -placement
}
read_sdc [env_or MODE_SDC constraints/func.sdc]

# PARASITICS
# On a routed layout the driver of every clock net takes its parasitics from the file, and no
# driver has them only in part. A file of another layout, or one that lacks a clock net, gives
# arrivals of no wire; in trial r24 another layout's file read 5.432 ns where its own read 4.005.
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial] } {
    verdict parasitics 0 "the annotation report could not be read"
    return
  }
  set unannotated [dict create]
  foreach line [split $text "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if { $name ne "" && ![string match Found* $name] } {
      dict set unannotated $name 1
    }
  }
  set drivers 0
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
        set name [get_full_name [sta::db_to_sta_pin $iterm]]
        if { [dict exists $unannotated $name] } {
          lappend missing $name
        }
      }
    }
  }
  verdict parasitics [expr { $drivers > 0 && [llength $missing] == 0 && $partial == 0 }] \
    "[expr { $drivers - [llength $missing] }] of $drivers clock net drivers annotated,\
    $partial drivers annotated in part"
  foreach name [lrange $missing 0 9] {
    puts "           not annotated: $name"
  }
}

# SINKS
# A pin's late arrival is its latest over the corners, which is the slow corner's (ss, max RC),
# with the late derate of the constraints.
set registers {}
set macros {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1e6 } {
    lappend unclocked [get_full_name $pin]
  } elseif { [get_property [get_cells -of_objects $pin] is_memory] } {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}

# REPORT
if { [env_or SPEF ""] ne "" } {
  check_parasitics
}
puts "Clock clk: late arrivals at the slow corner, ns"
verdict sinks [expr { [llength $registers] > 0 && [llength $macros] == 24 && [llength $unclocked] == 0 }] \
  "[llength $registers] registers, [llength $macros] macro clock pins, [llength $unclocked] without a clock arrival"
foreach name [lrange $unclocked 0 9] {
  puts "           no arrival at $name"
}
if { [llength $registers] > 0 && [llength $macros] > 0 } {
  puts [format "%-10s %6s %9s %9s %8s" group sinks earliest latest skew]
  print_group registers $registers
  print_group macros $macros
  lassign [print_group all [concat $registers $macros]] earliest latest
  verdict insertion [expr { $latest <= $latency_limit }] \
    [format "%.3f ns, limit %.3f ns" $latest $latency_limit]
  verdict skew [expr { $latest - $earliest <= $skew_limit }] \
    [format "%.3f ns, limit %.3f ns" [expr { $latest - $earliest }] $skew_limit]
}

puts "\nClock ring_clk: its own tree, not held to the limits"
set ring_pins [all_registers -clock ring_clk -clock_pins]
if { [llength $ring_pins] > 0 } {
  puts [format "%-10s %6s %9s %9s %8s" group sinks earliest latest skew]
  print_group registers $ring_pins
}

if { $::failures > 0 } {
  puts "\nClock report FAILED: $::failures check(s)"
  exit 1
}
puts "\nClock report PASSED"

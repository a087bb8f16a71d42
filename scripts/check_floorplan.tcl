# Print one check's verdict and count the failures.
proc verdict { name ok detail } {
  puts [format "%-4s %-24s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  incr ::checks
  if { !$ok } {
    incr ::failures
  }
}

proc microns { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A cell that passes one signal on: buffers, inverters, delay cells.
proc passes_signal { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan output ports that a net reaches through buffers.
proc chain_loads { net } {
  set loads {}
  if { $net eq "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend loads $inst
    } elseif { [passes_signal $inst] } {
      lappend loads {*}[chain_loads [output_net $inst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads port:[$bterm getName]
    }
  }
  return $loads
}

# The cell or port that drives a net, looking back through buffers.
proc source_of { net } {
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return port:[$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![passes_signal $driver] } {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# The clock port behind a flop, through buffers and clock gates.
proc clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set source [source_of $net]
    if { [string match port:* $source] || $source eq "NULL" } {
      return [string range $source 5 end]
    }
    set gate_clock [$source findITerm CLK]
    if { $gate_clock eq "NULL" } {
      return ""
    }
    set net [$gate_clock getNet]
  }
  return ""
}

set checks 0
set failures 0

# LAYOUT
if { [info exists ::env(ODB)] } {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTING LAYERS
# A settings file may include another by its folder, as the recovered design's does; later
# settings win, as in make.
proc read_settings { path settings_name } {
  upvar $settings_name settings
  set config [open $path]
  foreach line [split [read $config] \n] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> variable value] } {
      dict set settings $variable $value
    } elseif { [regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> relative] } {
      read_settings [file join [file dirname $path] $relative] settings
    } elseif { [regexp {^\s*include\s} $line] } {
      error "$path: an include that the check can't follow: $line"
    }
  }
  close $config
}
set settings [dict create]
read_settings $::env(FLOW_CONFIG) settings
foreach {variable layer} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  set value [expr { [dict exists $settings $variable] ? [dict get $settings $variable] : "unset" }]
  verdict "flow $variable" [expr { $value eq $layer }] "$value, target $layer"
}

set range {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [$tech findRoutingLayer $level]
  lappend range [expr { $layer eq "NULL" ? "unset" : [$layer getName] }]
}
verdict "layout signal layers" [expr { $range eq {met1 met4} }] "[join $range -], target met1-met4"

set signal_layers {li1 met1 met2 met3 met4}
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ni $signal_layers && [$bterm getSigType] ni {POWER GROUND} } {
        lappend high [$bterm getName]
      }
    }
  }
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  incr routed
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      set layer [$shape getTechLayer]
    } elseif { [$shape getTechVia] ne "NULL" } {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if { [$layer getName] ni $signal_layers } {
      lappend high [$net getName]
      break
    }
  }
}
verdict "signal pins and wires" [expr { [llength $high] == 0 }] \
  "[llength $high] above met4 ([join [lrange $high 0 4] {, }]), $routed nets routed"

# OUTLINE
# Starting utilization counts the cells of the netlist as the floorplan left
# it (scan flops, SRAM drivers and spares included) and the macros, over the
# core. Cells that placement, repair and the clock tree added later carry the
# names those steps give (input12, rebuffer7, max_cap3, clkbuf_1_0_clk) and
# are left out, as are taps and fillers.
set core [$block getCoreArea]
set aspect [expr { double([$core dx]) / [$core dy] }]
verdict "core aspect" [expr { abs($aspect - 1.3) <= 0.03 }] \
  [format "%s x %s um, %.3f wide to tall, target 1.30 +- 0.03" [microns [$core dx]] [microns [$core dy]] $aspect]

set start_area 0.0
set later_area 0.0
set later 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [regexp {^([a-z]+_)*[a-z]+[0-9]+$|^clkbuf_|^clkload} [$inst getName]] \
    && ![string match spare_* [$inst getName]] } {
    set later_area [expr { $later_area + $area }]
    incr later
  } else {
    set start_area [expr { $start_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * $start_area / $core_area }]
verdict "starting utilization" [expr { abs($utilization - 56.0) <= 1.0 }] \
  [format "%.1f %%, target 56 +- 1, leaving out %d later cells (%.1f %% more)" \
    $utilization $later [expr { 100.0 * $later_area / $core_area }]]

# MACROS
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set srams {}
set strangers {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [[$inst getMaster] getName] ne $sram_name } {
    lappend strangers $name
  } elseif { [regexp {^g_lane\[([0-9]+)\][./]u_lane[./]u_state[./]g_word\[([0-9]+)\][./]u_sram$} $name -> lane word] } {
    dict lappend quads $lane $inst
    lappend srams $inst
  } elseif { [regexp {^g_lane\[([0-9]+)\][./]u_record[./]g_word\[([0-9]+)\][./]u_sram$} $name -> lane word] } {
    dict lappend pairs $lane $inst
    lappend srams $inst
  } else {
    lappend strangers $name
  }
}
set state_count [expr { [info exists quads] ? [llength [concat {*}[dict values $quads]]] : 0 }]
set record_count [expr { [info exists pairs] ? [llength [concat {*}[dict values $pairs]]] : 0 }]
verdict "macros by role" [expr { $state_count == 8 && $record_count == 4 && $strangers eq {} }] \
  "$state_count state, $record_count record, [llength $strangers] others, target 8 and 4"

set loose {}
foreach inst $srams {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MX MY R180}
    || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend loose [$inst getName]
  }
}
verdict "macros fixed in core" [expr { $loose eq {} }] "[llength $loose] loose, turned or outside ($loose)"

set closest {}
foreach first $srams {
  foreach second $srams {
    if { $first eq $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
    if { $closest eq {} || $gap < $closest } {
      set closest $gap
      set pair "[$first getName] [$second getName]"
    }
  }
}
if { $closest eq {} } {
  verdict "macro spacing" 0 "no macros"
} else {
  verdict "macro spacing" [expr { $closest >= [ord::microns_to_dbu 60] }] \
    "[microns $closest] um at the closest, target 60 ($pair)"
}

# Each macro stays clear of cells by two rows above and below and twelve sites beside.
set keepout_x [ord::microns_to_dbu 5.52]
set keepout_y [ord::microns_to_dbu 5.44]
set intruders {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set macro [$sram getBBox]
    if { [$box xMax] > [$macro xMin] - $keepout_x && [$box xMin] < [$macro xMax] + $keepout_x
      && [$box yMax] > [$macro yMin] - $keepout_y && [$box yMin] < [$macro yMax] + $keepout_y } {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict "macro keep-outs" [expr { $intruders eq {} }] \
  "[llength $intruders] cells within 5.52 um beside or 5.44 um above or below a macro ([join [lrange $intruders 0 4] {, }])"

# State macros turn their dout1 edge to the quad's read band and their
# port-1 side edge (csb1) to its column gap. Record macros turn dout1 to the
# band between the pair and csb1 to the east channel.
set wrong {}
foreach {kind groups} [list state [expr { [info exists quads] ? $quads : {} }] \
  record [expr { [info exists pairs] ? $pairs : {} }]] {
  dict for {lane group} $groups {
    set middle_x 0
    set middle_y 0
    foreach inst $group {
      lassign [centre [$inst getBBox]] x y
      set middle_x [expr { $middle_x + $x / [llength $group] }]
      set middle_y [expr { $middle_y + $y / [llength $group] }]
    }
    foreach inst $group {
      lassign [centre [$inst getBBox]] x y
      lassign [centre [[$inst findITerm dout1\[0\]] getBBox]] - read_y
      lassign [centre [[$inst findITerm csb1] getBBox]] side_x
      set side_target [expr { $kind eq "state" ? $middle_x - $x : 1 }]
      if { ($read_y - $y) * ($middle_y - $y) <= 0 || ($side_x - $x) * $side_target <= 0 } {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
}
verdict "macro orientation" [expr { $wrong eq {} && [llength $srams] == 12 }] \
  "[llength $wrong] of [llength $srams] face the wrong way ([join $wrong {, }])"

# PINS
set die [$block getDieArea]
set edges {
  west {sense_*}
  north {desc_* clk rst_n}
  east {result_*}
  south {ring_* scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set edge none
  if { [$bterm getFirstPinPlacementStatus] ne "NONE" } {
    if { [$box xMin] <= [$die xMin] } {
      set edge west
    } elseif { [$box xMax] >= [$die xMax] } {
      set edge east
    } elseif { [$box yMax] >= [$die yMax] } {
      set edge north
    } elseif { [$box yMin] <= [$die yMin] } {
      set edge south
    }
  }
  set wanted unknown
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set wanted $side
      }
    }
  }
  if { $edge ne $wanted } {
    lappend misplaced "$name $edge"
  }
  lassign [centre $box] x y
  dict lappend spans $edge [expr { $edge in {west east} ? $y : $x }]
  if { $name eq "clk" } {
    set clock_x $x
  }
}
verdict "pin edges" [expr { $misplaced eq {} }] \
  "[llength $misplaced] off their edge ([join [lrange $misplaced 0 4] {, }])"

set off_middle {}
foreach side {west north east south} {
  if { ![info exists spans] || ![dict exists $spans $side] } {
    lappend off_middle "$side empty"
    continue
  }
  set along [lsort -integer [dict get $spans $side]]
  set low [expr { $side in {west east} ? [$die yMin] : [$die xMin] }]
  set high [expr { $side in {west east} ? [$die yMax] : [$die xMax] }]
  set offset [expr { ([lindex $along 0] + [lindex $along end] - $low - $high) / 2 }]
  if { abs($offset) > 0.05 * ($high - $low) } {
    lappend off_middle "$side [microns $offset] um"
  }
}
verdict "pin groups at middle" [expr { $off_middle eq {} }] \
  "groups within 5 % of their edge's middle ([join $off_middle {, }])"

set column_west [$core xMin]
set column_east [$core xMax]
foreach inst $srams {
  if { [string match *u_record* [$inst getName]] } {
    set column_east [expr { min($column_east, [[$inst getBBox] xMin]) }]
  } else {
    set column_west [expr { max($column_west, [[$inst getBBox] xMax]) }]
  }
}
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
if { [info exists clock_x] } {
  verdict "clock pin" [expr { abs($clock_x - $middle_x) <= [ord::microns_to_dbu 1] \
    && $clock_x > $column_west && $clock_x < $column_east }] \
    "clk at x [microns $clock_x], north middle [microns $middle_x], central column [microns $column_west] to [microns $column_east]"
} else {
  verdict "clock pin" 0 "no clk port"
}

# SCAN
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {__e?df[a-z]+_[0-9]+$} $master] } {
    lappend plain [$inst getName]
  } elseif { [regexp {__se?df[a-z]+_[0-9]+$} $master] && ![string match spare_* [$inst getName]] } {
    lappend scan_flops $inst
  }
}
verdict "scan flops" [expr { $plain eq {} && $scan_flops ne {} }] \
  "[llength $scan_flops] scan flops, [llength $plain] plain ([join [lrange $plain 0 4] {, }])"

set chains {}
set broken {}
set unstitched 0
for { set index 0 } { $index < 8 } { incr index } {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out scan_out\[$index\]
  set net [expr { $scan_in eq "NULL" ? "NULL" : [$scan_in getNet] }]
  set chain {}
  set end {}
  while { 1 } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] loads after [llength $chain] flops"
      break
    }
    set load [lindex $loads 0]
    if { [string match port:* $load] } {
      set end [string range $load 5 end]
      break
    }
    if { [dict exists $chains $load] || $load in $chain } {
      set end "a flop twice"
      break
    }
    lappend chain $load
    set net [[$load findITerm Q] getNet]
    if { $net eq "NULL" && [$load findITerm Q_N] ne "NULL" } {
      set net [[$load findITerm Q_N] getNet]
    }
  }
  if { $chain eq {} && $end ne $scan_out } {
    incr unstitched
  } elseif { $end ne $scan_out } {
    lappend broken "chain $index ends at $end"
  }
  foreach flop $chain {
    dict set chains $flop $index
  }
  set clocks {}
  foreach flop $chain {
    set port [clock_port $flop]
    if { $port ni $clocks } {
      lappend clocks $port
    }
  }
  lappend domains $clocks
  if { [llength $clocks] > 1 } {
    lappend broken "chain $index mixes [join $clocks { and }]"
  }
  if { $chain ne {} } {
    set last [lindex $chain end]
    set source [source_of [[$last findITerm D] getNet]]
    if { $source ne "NULL" && ![string match port:* $source] && [$source findITerm CLK] ne "NULL"
      && [clock_port $source] ne [clock_port $last] } {
      lappend broken "chain $index ends on a synchronizer's first stage [$last getName]"
    }
  }
}
if { $unstitched == 8 } {
  puts [format "%-4s %-24s %s" SKIP "scan chains" "not stitched yet"]
} else {
  set outside [expr { [llength $scan_flops] - [dict size $chains] }]
  set clk_chains [llength [lsearch -all -exact $domains clk]]
  set ring_chains [llength [lsearch -all -exact $domains ring_clk]]
  verdict "scan chains" [expr { $broken eq {} && $unstitched == 0 && $outside == 0
    && $clk_chains == 7 && $ring_chains == 1 }] \
    "$clk_chains on clk, $ring_chains on ring_clk, $unstitched unstitched, $outside flops outside,\
 target 7 and 1 ([join $broken {, }])"
}

puts "Floorplan check: $checks checks, $failures failed"
if { $failures > 0 } {
  exit 1
}

# PLACEMENT, SUPPLIES AND TIMING OF AN ECO
# Procedures shared by the ECO stages of revisions B and A1 and by their last steps.
set ::eco_scripts [file dirname [info script]]

# The kit's and the macro's LEFs and a DEF of the layout, in a session of four threads.
proc read_layout { def } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $def
  set_thread_count 4
}

# Legalize the cells in the list added. Every other instance is locked for the legalizer and
# stays locked, so that no later step of the ECO moves it. Clock wires are held when the
# changed nets are routed, so a new cell may not stand under a clock wire on met1 or below.
# Such a cell is moved off by a blockage over its place, in rounds. Returns how many other
# instances moved, which the locks should keep at none.
proc place_new_cells { added } {
  set block [ord::get_db_block]
  set new_cells [dict create]
  foreach inst $added {
    dict set new_cells $inst 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $new_cells $inst] && [$inst isPlaced] } {
      $inst setPlacementStatus LOCKED
      dict set before $inst [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  detailed_placement

  set bucket [ord::microns_to_dbu 10]
  set clock_shapes [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } {
      continue
    }
    $iterator begin [$net getWire]
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [via_of $shape]
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if { $level > 2 } {
        continue
      }
      set area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for { set i [expr { [$shape xMin] / $bucket }] } { $i <= [$shape xMax] / $bucket } { incr i } {
        for { set j [expr { [$shape yMin] / $bucket }] } { $j <= [$shape yMax] / $bucket } { incr j } {
          dict lappend clock_shapes "$i $j" $area
        }
      }
    }
  }

  set blockages {}
  for { set round 1 } { $round <= 6 } { incr round } {
    set covered {}
    foreach inst $added {
      if { [under_clock_wire $inst $clock_shapes $bucket] } {
        lappend covered $inst
      }
    }
    puts "Round $round: [llength $covered] new cells under clock wires"
    if { [llength $covered] == 0 } {
      break
    }
    foreach inst $covered {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set moved 0
  dict for { inst place } $before {
    if { [list {*}[$inst getLocation] [$inst getOrient]] ne $place } {
      incr moved
    }
  }
  return $moved
}

proc under_clock_wire { inst clock_shapes bucket } {
  set box [$inst getBBox]
  for { set i [expr { [$box xMin] / $bucket }] } { $i <= [$box xMax] / $bucket } { incr i } {
    for { set j [expr { [$box yMin] / $bucket }] } { $j <= [$box yMax] / $bucket } { incr j } {
      if { ![dict exists $clock_shapes "$i $j"] } {
        continue
      }
      foreach area [dict get $clock_shapes "$i $j"] {
        lassign $area x1 y1 x2 y2
        if { $x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin] } {
          return 1
        }
      }
    }
  }
  return 0
}

# The via of a wire shape, a technology via or one of the block's own.
proc via_of { shape } {
  set via [$shape getTechVia]
  return [expr { $via eq "NULL" ? [$shape getVia] : $via }]
}

# Whether a box overlaps any of the boxes filed by bucket in a dictionary, under keys of the
# prefix given and the bucket's two indices.
proc overlaps_filed { filed prefix bucket x1 y1 x2 y2 } {
  for { set i [expr { $x1 / $bucket }] } { $i <= $x2 / $bucket } { incr i } {
    for { set j [expr { $y1 / $bucket }] } { $j <= $y2 / $bucket } { incr j } {
      if { ![dict exists $filed "$prefix$i $j"] } {
        continue
      }
      foreach box [dict get $filed "$prefix$i $j"] {
        lassign $box a1 b1 a2 b2
        if { $x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1 } {
          return 1
        }
      }
    }
  }
  return 0
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  global_connect
}

# Timing reads sign-off's own extraction of the start layout, one file for each corner. An
# extraction inside this session (extract_parasitics) annotates neither corner, and its hold
# read -0.058 ns where sign-off read +0.087 ns.
proc read_signoff_parasitics {} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
}

# After the changed nets' global route, they take its estimate, and every other net sign-off's
# extraction again, from copies of it without the changed nets listed in the folder given.
proc read_unchanged_parasitics { output } {
  estimate_parasitics -global_routing
  foreach corner {slow fast} variable {SPEF_SLOW SPEF_FAST} {
    exec python3 [file join $::eco_scripts revb_spef.py] --nets $output/changed_nets.txt \
      $::env($variable) $output/unchanged_$corner.spef
    read_spef -corner $corner $output/unchanged_$corner.spef
  }
}

proc report_worst { label } {
  puts [format "Worst slack %s: setup %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SLEW AND CAPACITANCE
# The nets with a pin over the slew or capacitance limit, in the order of the report.
proc limit_violators {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net ne "NULL" } {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

proc next_size { master } {
  regexp {^(.*_)([0-9]+)$} $master -> family size
  foreach larger {2 3 4 6 8 12 16} {
    if { $larger > $size && [[ord::get_db] findMaster $family$larger] ne "NULL" } {
      return $family$larger
    }
  }
  return ""
}

# What an ECO stage does with a net over a limit, given the dict of the cells that revision B
# placed: {resize MASTER} where one of them drives it and has a larger size, {largest} where it
# has none, {buffer LOADS} with those cells' input pins where a cell of revision A drives it,
# and {} where it has no driver or none of those loads.
proc slew_remedy { net revision_b } {
  if { [$net getFirstOutput] eq "NULL" } {
    return {}
  }
  set driver [[$net getFirstOutput] getInst]
  if { [dict exists $revision_b $driver] } {
    set larger [next_size [[$driver getMaster] getName]]
    return [expr { $larger eq "" ? [list largest] : [list resize $larger] }]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $revision_b [$iterm getInst]] } {
      lappend loads $iterm
    }
  }
  return [expr { [llength $loads] > 0 ? [list buffer $loads] : {} }]
}

# Lory-BFD leakage recovery by Vt swaps on a placed or routed database

# The ASAP7 flavours of a cell share one footprint and pin shapes, so a swap
# between _SL, _L and _R moves no cell and no wire and needs no new route.
proc flavour_twin {master vt} {
  if {![regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] _ASAP7_75t_$vt name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

proc is_flavour {master vt} {
  return [string match *_ASAP7_75t_$vt [$master getName]]
}

# Clock-tree cells by the names that the clock stage gives them, and every clock gate
proc clock_tree_insts {{skip {}}} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf|clkload|clock_)} $name] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend insts $inst
    }
  }
  return $insts
}

proc swap_insts {insts from to} {
  set count 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![is_flavour $master $from]} {
      continue
    }
    set twin [flavour_twin $master $to]
    if {$twin eq "NULL"} {
      error "[$master getName] has no _$to twin"
    }
    $inst swapMaster $twin
    incr count
  }
  return $count
}

proc tree_output_net {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# The last levels of the tree, counted up from the sinks. Level 1 holds the
# cells that drive a flop, latch or SRAM clock pin directly and the dummy
# loads beside them, and each level above drives the one below. A swap of the
# last level moves every sink by about one stage delay.
proc clock_tree_last_levels {levels {skip {}}} {
  set tree {}
  foreach inst [clock_tree_insts] {
    dict set tree [$inst getId] $inst
  }
  set chosen {}
  set below {}
  dict for {id inst} $tree {
    set net [tree_output_net $inst]
    if {[string match clkload* [$inst getName]]} {
      dict set below $id $inst
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $tree [[$iterm getInst] getId]]} {
        dict set below $id $inst
        break
      }
    }
  }
  set chosen $below
  for {set level 2} {$level <= $levels} {incr level} {
    set above {}
    dict for {id inst} $tree {
      set net [tree_output_net $inst]
      if {[dict exists $chosen $id] || $net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $below [[$iterm getInst] getId]]} {
          dict set above $id $inst
          break
        }
      }
    }
    set chosen [dict merge $chosen $above]
    set below $above
  }
  set insts {}
  foreach inst [clock_tree_insts $skip] {
    if {[dict exists $chosen [$inst getId]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Clock tree, whole or its last levels, from one flavour to another. The SRAM
# clock buffers were trimmed in flavour and size to place each macro pin on its
# target, so a caller that keeps those trims passes clock_sram_* in skip.
proc swap_clock_tree {from to {skip {}} {levels all}} {
  if {$levels eq "all"} {
    set insts [clock_tree_insts $skip]
  } else {
    set insts [clock_tree_last_levels $levels $skip]
  }
  set count [swap_insts $insts $from $to]
  puts "power: $count clock-tree cells ($levels levels) from $from to $to"
  return $count
}

# Logic cells of one flavour whose worst setup slack at the loaded corner is
# at least the margin (ps) go to the other flavour in one batch. Swapped cells
# on any endpoint that then fails the floor go back, round by round. Needs
# timing with the sign-off constraints and parasitics already loaded.
proc swap_logic_by_slack {from to margin {floor 0.0} {rounds 6}} {
  set tree {}
  foreach inst [clock_tree_insts] {
    dict set tree [$inst getId] 1
  }
  set swapped {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $tree [$inst getId]] || ![is_flavour $master $from]
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack >= $margin} {
      dict set swapped [$inst getId] $inst
    }
  }
  swap_insts [dict values $swapped] $from $to
  puts "power: [dict size $swapped] logic cells from $from to $to at $margin ps margin"

  # Undo on failing paths
  for {set round 0} {$round < $rounds} {incr round} {
    set worst [sta::format_time [sta::worst_slack_cmd max] 1]
    if {$worst >= $floor} {
      break
    }
    set back {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 10000 \
      -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [dict exists $swapped [$inst getId]]} {
          dict set back [$inst getId] $inst
          dict unset swapped [$inst getId]
        }
      }
    }
    if {![dict size $back]} {
      break
    }
    swap_insts [dict values $back] $to $from
    puts [format "power: round %d, worst slack %.1f ps, %d cells back to %s" $round $worst [dict size $back] $from]
  }
  return [dict values $swapped]
}

# A swap list as instance and master, one pair a line, for a session on
# another corner
proc write_flavours {file insts} {
  set handle [open $file w]
  foreach inst $insts {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
  close $handle
}

proc read_flavours {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $file]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "power: $name $master_name not found"
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr count
    }
  }
  close $handle
  puts "power: $count cells swapped from $file"
  return $count
}

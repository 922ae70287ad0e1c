# Clock balance by cell flavour
#
# Every tree cell is SLVT, so a tree cell can only be slowed. Cells whose sinks
# all arrive early enough go to the next slower flavour, the cell nearest the
# root first, and each swap is measured at the earliest and latest sink below
# it. A flavour swap keeps the footprint and the pins, so it needs no placement
# or routing and serves on a routed database too.

proc clock_sta_pin {inst pin} {
  return [get_pins [get_full_name [get_cells [$inst getName]]]/$pin]
}

# Midpoint of the slow corner's arrival, as the clock report reads it
proc clock_balance_mid {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {$late / 1.05}]
}

proc clock_output_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return GCLK
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return Y
  }
  return ""
}

proc clock_input_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return CLK
  }
  return A
}

# Tree cells below the port, each with its level and the cell that drives it
proc clock_tree_levels {port} {
  set block [ord::get_db_block]
  set cells {}
  set queue [list [list [$block findNet $port] 0 ""]]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] net level parent
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [clock_output_pin $inst]
      if {$output eq "" || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst [list [expr {$level + 1}] $parent]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$level + 1}] $inst]
      }
    }
  }
  return $cells
}

# The next slower flavour of a tree cell, or "" at the slowest that is allowed
proc clock_slower_master {master steps} {
  set name [$master getName]
  foreach {from to} $steps {
    if {[string match *_$from $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$slower eq "NULL" ? "" : $slower}]
    }
  }
  return ""
}

# Effective arrival of every sink (SRAM clock pins with their internal path),
# and for each tree cell the earliest and latest sink below it
proc clock_sink_spans {port sram_advance cells} {
  set spans {}
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $port]] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mid [clock_balance_mid $pin]
    if {$mid eq ""} {
      continue
    }
    if {[dict exists $sram_advance $master]} {
      set mid [expr {$mid + [dict get $sram_advance $master]}]
    }
    lappend sinks [list $mid $pin]
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {![dict exists $cells $cell]} {
        break
      }
      if {[dict exists $spans $cell]} {
        lassign [dict get $spans $cell] early early_pin late late_pin
        if {$mid < $early} {
          set early $mid
          set early_pin $pin
        }
        if {$mid > $late} {
          set late $mid
          set late_pin $pin
        }
        dict set spans $cell [list $early $early_pin $late $late_pin]
      } else {
        dict set spans $cell [list $mid $pin $mid $pin]
      }
      set input [[$cell findITerm [clock_input_pin $cell]] getNet]
      if {$input eq "NULL"} {
        break
      }
      set driver [$input getFirstOutput]
    }
  }
  return [list [lsort -real -index 0 $sinks] $spans]
}

proc clock_sink_mid {pin sram_advance} {
  set mid [clock_balance_mid $pin]
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[dict exists $sram_advance [$master getName]]} {
    set mid [expr {$mid + [dict get $sram_advance [$master getName]]}]
  }
  return $mid
}

# A swap drops the estimated wires of the nets on the cell, so the swaps of a
# round are chosen from the cells' measured delays and a flavour ratio, the
# parasitics are refreshed once, and the next round measures again. A round
# that moves the latest sink later by more than the guard is undone.
proc balance_clock_flavours {port sram_advance window guard rounds refresh {steps {SL L}} {ratio 1.3} {check {}}} {
  set previous_latest ""
  set last_swaps {}
  for {set round 0} {$round <= $rounds} {incr round} {
    set cells [clock_tree_levels $port]
    lassign [clock_sink_spans $port $sram_advance $cells] sinks spans
    set earliest [lindex $sinks 0 0]
    set latest [lindex $sinks end 0]
    puts [format "clock balance: round %d, sinks %.1f to %.1f ps, skew %.1f" $round $earliest $latest \
      [expr {$latest - $earliest}]]
    if {$previous_latest ne "" && $latest > $previous_latest + $guard} {
      foreach {cell master} $last_swaps {
        $cell swapMaster $master
      }
      eval $refresh
      puts "clock balance: round [expr {$round - 1}] undone, it moved the latest sink [get_full_name [lindex $sinks end 1]]"
      break
    }
    if {$previous_latest ne "" && $check ne "" && ![uplevel #0 $check]} {
      foreach {cell master} $last_swaps {
        $cell swapMaster $master
      }
      eval $refresh
      puts "clock balance: round [expr {$round - 1}] undone, it failed the check"
      break
    }
    set floor [expr {$latest - $window}]
    set ceiling [expr {$latest - $guard}]
    if {$earliest >= $floor || $round == $rounds} {
      break
    }

    # Root first, one swap on any path in a round
    set order [lsort -integer -index 1 [lmap {cell info} $cells {list $cell [lindex $info 0]}]]
    set swapped {}
    set last_swaps {}
    foreach entry $order {
      set cell [lindex $entry 0]
      if {![dict exists $spans $cell]} {
        continue
      }
      lassign [dict get $spans $cell] early early_pin late late_pin
      if {$early >= $floor} {
        continue
      }
      set parent [lindex [dict get $cells $cell] 1]
      set blocked 0
      while {$parent ne ""} {
        if {[dict exists $swapped $parent]} {
          set blocked 1
          break
        }
        set parent [lindex [dict get $cells $parent] 1]
      }
      if {$blocked} {
        continue
      }
      set master [$cell getMaster]
      set slower [clock_slower_master $master $steps]
      if {$slower eq ""} {
        continue
      }
      set input [clock_balance_mid [clock_sta_pin $cell [clock_input_pin $cell]]]
      set output [clock_balance_mid [clock_sta_pin $cell [clock_output_pin $cell]]]
      if {$input eq "" || $output eq ""} {
        continue
      }
      set delta [expr {($output - $input) * ($ratio - 1.0)}]
      if {$late + $delta > $ceiling} {
        continue
      }
      $cell swapMaster $slower
      dict set swapped $cell 1
      lappend last_swaps $cell $master
    }
    eval $refresh
    puts "clock balance: round $round, [dict size $swapped] tree cells slowed"
    if {![dict size $swapped]} {
      break
    }
    set previous_latest $latest
  }
}

# Tree buffers sized to their loads
# The builder puts its characterization buffer at every level, and most of them
# drive ten flops or a single buffer. From the deepest level up, each builder
# buffer takes the smallest size whose slowest load edge at SS keeps within the
# target. A buffer's edge is taken to scale with its drive above a fixed part,
# so a size is chosen from the present edge; the level is then measured again
# on refreshed wires and any buffer over the target goes a size up.
proc clock_load_slew {inst} {
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_drive {name} {
  regexp {^BUFx(\d+)} $name -> drive
  return $drive
}

proc size_tree_buffers {port sizes target fixed refresh held} {
  set db [ord::get_db]
  set levels [clock_tree_levels $port]
  set by_level {}
  dict for {inst info} $levels {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] &&
        ![dict exists $held $inst]} {
      dict lappend by_level [lindex $info 0] $inst
    }
  }
  set before {}
  set after {}
  foreach level [lsort -integer -decreasing [dict keys $by_level]] {
    set cells [dict get $by_level $level]
    foreach inst $cells {
      set name [[$inst getMaster] getName]
      dict incr before $name
      set drive [clock_drive $name]
      set slew [clock_load_slew $inst]
      set choice [lindex $sizes end]
      foreach size $sizes {
        if {$fixed + ($slew - $fixed) * $drive / double([clock_drive $size]) <= $target} {
          set choice $size
          break
        }
      }
      $inst swapMaster [$db findMaster $choice]
    }
    for {set pass 0} {$pass < 3} {incr pass} {
      {*}$refresh
      set raised 0
      foreach inst $cells {
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < [llength $sizes] - 1 && [clock_load_slew $inst] > $target} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
          incr raised
        }
      }
      if {!$raised} {
        break
      }
    }
    foreach inst $cells {
      dict incr after [[$inst getMaster] getName]
    }
  }
  return [list $before $after]
}

# Leaves that sizing leaves slow
# A leaf whose slowest load edge at SS is still over the limit once sized, at
# the largest size or held at the builder's, has sinks spread far from its
# driver, and no size shortens that wire. The placement estimate reads such
# long leaf wires short, so a leaf with a sink further than far (um) from its
# driver counts as slow too. Its sinks further than near (um)
# from the driver go to a second buffer of the same cell, driven from the same
# net and placed at their centre; where every sink is that far, the driver
# moves to their centre instead. The buffers are named with the prefix and a
# number. Returns one line for each leaf.
proc split_slow_leaves {limit near far prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set slowest [clock_load_slew $source]
    lassign [inst_pin_location [$source findITerm Y]] driver_x driver_y
    set farthest 0
    foreach iterm $sinks {
      lassign [inst_pin_location $iterm] sink_x sink_y
      set farthest [expr {max($farthest, abs($sink_x - $driver_x) + abs($sink_y - $driver_y))}]
    }
    if {$slowest > $limit || $farthest > $far * $micron} {
      lappend slow [list $net $source $sinks $slowest]
    }
  }
  set lines {}
  set index 0
  foreach entry $slow {
    lassign $entry net source sinks slowest
    lassign [inst_pin_location [$source findITerm Y]] driver_x driver_y
    set moved {}
    set x 0
    set y 0
    set farthest 0
    foreach iterm $sinks {
      lassign [inst_pin_location $iterm] sink_x sink_y
      set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $near * $micron} {
        lappend moved $iterm
        incr x $sink_x
        incr y $sink_y
      }
    }
    if {![llength $moved]} {
      lappend lines [format "%-44s %3d sinks, none beyond %.0f um, slowest edge %.1f ps, left" [$net getName] \
        [llength $sinks] $near $slowest]
      continue
    }
    if {[llength $moved] == [llength $sinks]} {
      # Every sink is far: the driver itself moves to their centre.
      $source setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
      $source setPlacementStatus PLACED
      lappend lines [format "%-44s %3d sinks, all beyond %.0f um, driver moved to their centre, slowest edge %.1f ps" \
        [$net getName] [llength $sinks] $near $slowest]
      continue
    }
    set name ${prefix}$index
    set buffer [odb::dbInst_create $block [$source getMaster] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    lappend lines [format "%-44s %3d sinks, %2d moved to %s (%s), slowest edge %.1f ps, farthest sink %.1f um" \
      [$net getName] [llength $sinks] [llength $moved] $name [[$source getMaster] getName] $slowest \
      [expr {double($farthest) / $micron}]]
    incr index
  }
  return $lines
}

# Slowest load edge over the tree's leaves and the number of leaves over the
# limit, at the session's corner
proc leaf_slew_census {limit} {
  set worst 0.0
  set worst_net ""
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set slew [clock_load_slew [$driver getInst]]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
  return [list $worst $worst_net $over]
}

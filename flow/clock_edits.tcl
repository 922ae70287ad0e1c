# Clock-tree edits: delay on the fabric clock and on the fabric-to-core D pins
# for shift-mode hold between the clocks (clock stage, and the edit stage while
# it is on), and a second driver for clock leaves whose far sinks see a slow
# edge (edit stage only)

# Worst hold slack from the registers of one clock to another clock at one
# corner (ps). Paths from input ports are left out: their budgets count from
# the mean register arrival, and their own hold repair mends them.
proc worst_hold {from to corner} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -from [all_registers -clock $from] \
    -to [get_clocks $to] -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "clock edits: no hold path from $from to $to at $corner"
  }
  return [sta::time_sta_ui [$path_end slack]]
}

proc pin_hold {pin corner} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
  if {$path_end eq ""} {
    error "clock edits: no hold path to [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [$path_end slack]]
}

proc shift_crossings {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner [list [worst_hold fab_clk core_clk $corner] [worst_hold core_clk fab_clk $corner]]
  }
  return $figures
}

# Clock sinks of a net: its input pins other than the tree's dummy loads
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Registers on the pilot and report port paths, as the clock report finds them
proc port_registers {} {
  global west_port_names east_port_names
  set registers {}
  foreach path_end [find_timing_paths -from [get_ports $west_port_names] -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [$path_end pin]]] 1
  }
  foreach path_end [find_timing_paths -to [get_ports $east_port_names] -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1000] {
    dict set registers [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]] 1
  }
  if {![dict size $registers]} {
    error "clock edits: no port register found"
  }
  return $registers
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Shift-mode hold between the clocks
# In shift both clock pins come from one tester clock. The fabric tree arrives
# about 190 ps before the core tree, so the fabric-to-core D pins miss hold and
# the core-to-fabric ones have it to spare. Both directions have paths of one
# register and one inverter (bridge_addr to u_regs.address, bridge_rdata to
# ahb_rdata), so a delay on the fabric clock alone moves slack from one side to
# the other: in run f5 the two worst add up to 51 ps at SS and 18 ps at FF, and
# derating on the added cells takes part of that. So the fabric clock is
# delayed, at its pin, as far as the core-to-fabric side keeps its margin.
# Returns the number of cells.
proc delay_fabric_clock {} {
  global fabric_clock_net fabric_delay_cell fabric_delay_limit fabric_keep
  set block [ord::get_db_block]
  set fabric_net [get_nets $fabric_clock_net]
  if {$fabric_net eq ""} {
    error "clock edits: no net $fabric_clock_net"
  }
  set fabric_loads [[$block findNet $fabric_clock_net] getITerms]
  if {![llength $fabric_loads]} {
    error "clock edits: $fabric_clock_net drives no cell"
  }
  set fabric_x 0
  set fabric_y 0
  foreach iterm $fabric_loads {
    lassign [inst_pin_location $iterm] x y
    incr fabric_x $x
    incr fabric_y $y
  }
  set fabric_x [expr {$fabric_x / [llength $fabric_loads]}]
  set fabric_y [expr {$fabric_y / [llength $fabric_loads]}]

  set cells 0
  set step_slow 0.0
  set step_fast 0.0
  set back [list [worst_hold core_clk fab_clk slow] [worst_hold core_clk fab_clk fast]]
  while {$cells < $fabric_delay_limit} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $fabric_delay_cell -net $fabric_net \
      -buffer_name fabric_delay_ -net_name fabric_delay_net_]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "clock edits: no delay cell was created on $fabric_clock_net"
    }
    $inst setLocation $fabric_x $fabric_y
    $inst setPlacementStatus PLACED
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr cells
    set now [list [worst_hold core_clk fab_clk slow] [worst_hold core_clk fab_clk fast]]

    # Stop where one more cell, taking as much as the most that one has taken,
    # would leave the core-to-fabric side under its margin at either corner.
    set step_slow [expr {max($step_slow, [lindex $back 0] - [lindex $now 0])}]
    set step_fast [expr {max($step_fast, [lindex $back 1] - [lindex $now 1])}]
    if {[lindex $now 0] < $fabric_keep || [lindex $now 1] < $fabric_keep} {
      error "clock edits: fabric clock delay left [format "%.1f %.1f" {*}$now] ps core-to-fabric hold (margin $fabric_keep)"
    }
    set back $now
    if {[lindex $now 0] - $step_slow < $fabric_keep || [lindex $now 1] - $step_fast < $fabric_keep} {
      break
    }
  }
  return $cells
}

# Each fabric-to-core D pin still short of the margin gets delay cells of its
# own. Returns the number of cells and a report line for each pin.
proc delay_crossing_pins {} {
  global shift_eco_margin shift_delay_cell shift_chain_limit
  set ends {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -from [get_clocks fab_clk] \
      -to [get_clocks core_clk] -slack_max $shift_eco_margin -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path_end pin]] 1
    }
  }
  set cells 0
  set lines {}
  foreach endpoint [lsort [dict keys $ends]] {
    set pin [get_pins $endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "clock edits: $endpoint is not a cell pin"
    }
    lassign [inst_pin_location $iterm] pin_x pin_y
    set slow_slack [pin_hold $pin slow]
    set fast_slack [pin_hold $pin fast]
    set count 0
    while {1} {
      set slow_now [pin_hold $pin slow]
      set fast_now [pin_hold $pin fast]
      if {$slow_now >= $shift_eco_margin && $fast_now >= $shift_eco_margin} {
        break
      }
      if {$count == $shift_chain_limit} {
        error "clock edits: $endpoint still short after $count delay cells"
      }
      # insert_buffer appends a number to the names given
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $shift_delay_cell -load_pins $pin \
        -buffer_name shift_delay_ -net_name shift_delay_net_]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "clock edits: no delay cell was created before $endpoint"
      }
      $inst setLocation $pin_x $pin_y
      $inst setPlacementStatus PLACED
      incr count
      incr cells
    }
    lappend lines [format "%-40s %7.1f %7.1f %2d %7.1f %7.1f" $endpoint $slow_slack $fast_slack $count \
      $slow_now $fast_now]
  }
  return [list $cells $lines]
}

# Far clock sinks
# A leaf net (one that drives registers only) with a sink edge slower than the
# limit at SS, or with a port register further than leaf_far from its driver,
# gets a second driver of the same cell, fed from the same net, next to its
# sinks further than leaf_near from the driver, which move onto it. In run f5
# the clock stage had moved flops onto leaf nets 60 to 90 um away: their edges
# came to 58 to 88 ps at TT against 60, and one of them, the port register
# u_front.u_ingress.pil_ready_reg, 65 um from its driver, arrived 27.8 ps after
# the port registers' mean at SS against 25. Returns the number of leaves split
# and a report line for each.
proc split_far_leaves {} {
  global leaf_slew_limit leaf_far leaf_near
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set registers [port_registers]
  set split 0
  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks $net]
    set leaf [llength $sinks]
    foreach iterm $sinks {
      if {![regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    set slowest 0.0
    foreach iterm $sinks {
      set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
    }
    lassign [inst_pin_location $driver] driver_x driver_y
    set farthest 0
    foreach iterm $sinks {
      if {[dict exists $registers [[$iterm getInst] getName]]} {
        lassign [inst_pin_location $iterm] sink_x sink_y
        set farthest [expr {max($farthest, abs($sink_x - $driver_x) + abs($sink_y - $driver_y))}]
      }
    }
    if {$slowest <= $leaf_slew_limit && $farthest <= $leaf_far * $micron} {
      continue
    }
    set moved {}
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [inst_pin_location $iterm] sink_x sink_y
      if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $leaf_near * $micron} {
        lappend moved $iterm
        incr x $sink_x
        incr y $sink_y
      }
    }
    if {![llength $moved]} {
      error "clock edits: leaf [$net getName] has a [format %.1f $slowest] ps edge but no sink beyond $leaf_near um"
    }
    set source [$driver getInst]
    set name clock_split_$split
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
    lappend lines [format "%-44s %3d sinks, %2d moved to %s, slowest edge %.1f ps at SS, farthest port register %.1f um" \
      [$net getName] [llength $sinks] [llength $moved] $name $slowest [expr {double($farthest) / $micron}]]
    incr split
  }
  return [list $split $lines]
}

proc write_edit_report {file title crossings fabric_cells pin_cells pin_lines split split_lines} {
  global fabric_clock_net fabric_delay_cell fabric_keep shift_delay_cell shift_eco_margin
  global leaf_slew_limit leaf_far leaf_near
  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report "Shift-mode hold between the clocks, scan_en free (worst fabric-to-core, core-to-fabric; ps)"
  foreach {label figures} $crossings {
    puts $report [format "  %-30s SS %7.1f %7.1f   FF %7.1f %7.1f" $label {*}[dict get $figures slow] \
      {*}[dict get $figures fast]]
  }
  puts $report "$fabric_cells delay cells ($fabric_delay_cell) on $fabric_clock_net, core-to-fabric margin $fabric_keep ps"
  puts $report "D pins: endpoint, slack at SS and FF before (ps), delay cells, slack at SS and FF after (ps)"
  foreach line $pin_lines {
    puts $report "  $line"
  }
  puts $report "$pin_cells delay cells ($shift_delay_cell) on [llength $pin_lines] D pins, margin $shift_eco_margin ps"
  puts $report ""
  puts $report "Clock leaves with a second driver (edge over $leaf_slew_limit ps at SS or a port register beyond $leaf_far um;"
  puts $report "sinks beyond $leaf_near um move)"
  foreach line $split_lines {
    puts $report "  $line"
  }
  puts $report "$split leaves split"
  close $report
}

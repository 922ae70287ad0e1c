# Clock tree: root buffer and root gates at the entry, one register tree, SRAM taps,
# buffer sizing, scan chains by clock leaf, repair
source flow/openroad.tcl
source flow/scan.tcl

load_stage 3_place
read_constraints
set_parasitics_estimate
source flow/lory_bfd/clock.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# Root buffer at the clock entry. It drives the root gates and one buffer for the
# ungated branch, so that the gates see the root directly rather than through the
# ungated branch's tree.
set entry [[$block findBTerm $clock_port] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set port_net [$block findNet $clock_port]
set root_master [$db findMaster $root_buffer_cell]
set root [odb::dbInst_create $block $root_master $clock_root_name]
set root_net [odb::dbNet_create $block ${clock_port}_root]
set ungated [odb::dbInst_create $block $root_master $clock_ungated_name]
set ungated_net [odb::dbNet_create $block ${clock_port}_ungated]
$root_net setSigType CLOCK
$ungated_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set load [[$iterm getInst] getName]
  $iterm disconnect
  if {$load in $root_gates} {
    $iterm connect $root_net
  } else {
    $iterm connect $ungated_net
  }
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
[$ungated findITerm A] connect $root_net
[$ungated findITerm Y] connect $ungated_net
set root_y [$core yMin]
$root setLocation [expr {$entry_x - [$root_master getWidth]}] $root_y
$ungated setLocation $entry_x $root_y
foreach inst [list $root $ungated] {
  $inst setPlacementStatus PLACED
}

# Gates drive whole subtrees, so they are upsized from the netlist's cell.
set root_gate_master [$db findMaster $root_gate_cell]
set leaf_gate_master [$db findMaster $leaf_gate_cell]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getName] in $root_gates} {
    $inst swapMaster $root_gate_master
  } else {
    $inst swapMaster $leaf_gate_master
  }
}

# Root gates in a row above it
set pitch [expr {round($root_gate_pitch * $micron)}]
set gate_y [expr {[$core yMin] + round($root_gate_rise * $micron)}]
set gate_x [expr {$entry_x - ([llength $root_gates] * $pitch) / 2}]
foreach name $root_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "root gate $name not found"
  }
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr gate_x $pitch
}
detailed_placement
foreach inst [list $root $ungated] {
  $inst setPlacementStatus FIRM
}
foreach name $root_gates {
  [$block findInst $name] setPlacementStatus FIRM
}

# SRAM clock pins off the tree, each remembered with the gated net it came from
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_advance $master]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend detached [list $inst [$pin getNet] [dict get $sram_advance $master]]
  $pin disconnect
}
puts "cts: [llength $detached] SRAM clock pins detached"

# One run through every root and leaf gate
clock_tree_synthesis -root_buf $root_buffer_cell -buf_list $tree_buffers \
  -apply_ndr $clock_ndr -repair_clock_nets -dont_use_dummy_load
global_connect
detailed_placement

# The builder gives the seven-sink root net an H-tree of its own, two buffer
# levels for sinks a few um apart. Its loads go back onto the root buffer, and
# the delay buffers that balance the branches stay.
set root_levels {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_${clock_port}_root [$inst getName]]} {
    lappend root_levels $inst
  }
}
foreach inst $root_levels {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      if {$load ni $root_levels} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
  }
}
foreach inst $root_levels {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "cts: [llength $root_levels] root-net buffers removed"

# Tree nets below a gated net, through buffers only, so that a sink moved among
# them stays behind its own gate
proc branch_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clock_sram_* [$load getName]] || ![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc net_driver_pin {net} {
  set driver [$net getFirstOutput]
  return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# Arrivals are read late at the slow corner. Every cell and net carries the same
# 5% late derate, so the midpoint that the clock report uses is late / 1.05.
proc clock_mid {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc flop_mean {} {
  global clock_port
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
    set total [expr {$total + [clock_mid $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [flop_mean]
puts [format "cts: mean flop clock arrival %.1f ps" $mean]

# Flop clock pins below a tree net, through buffers and gates
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $loads
}

# The builder pads each subtree to its own estimate of the slowest one, and
# measured here its subtrees land up to 30 ps either side of the mean. A
# balancing delay buffer is taken out wherever that brings the mean arrival of
# the flops below it nearer the target, largest gain first and at most one
# buffer on any path in a round.
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && abs($late) < 1e6} {
      dict set arrivals [sta::sta_to_db_pin $pin] [expr {$late / 1.05}]
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set sum 0.0
    set loads {}
    foreach iterm [tree_loads [[$inst findITerm Y] getNet]] {
      if {[dict exists $arrivals $iterm]} {
        set sum [expr {$sum + [dict get $arrivals $iterm]}]
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set count [llength $loads]
    set subtree_mean [expr {$sum / $count}]
    set stage [expr {[clock_mid [get_pins [$inst getName]/Y]] - [clock_mid [net_driver_pin [[$inst findITerm A] getNet]]]}]
    set gain [expr {$count * (($subtree_mean - $balance_target) ** 2 - ($subtree_mean - $stage - $balance_target) ** 2)}]
    if {$gain > 0} {
      lappend candidates [list $gain $inst $loads]
    }
  }
  set taken {}
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate gain inst loads
    set free 1
    foreach iterm $loads {
      if {[dict exists $taken $iterm]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    foreach iterm $loads {
      dict set taken $iterm 1
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement
  puts [format "cts: balance round %d, %d delay buffers removed, mean flop clock arrival %.1f ps" $round $removed [flop_mean]]
  if {!$removed} {
    break
  }
}

# One buffer beside each SRAM clock pin, outside the halo on the pin side
set sram_buffer_master [$db findMaster $sram_buffer_cell]
set halo [expr {round($macro_halo * $micron)}]
set index 0
set srams {}
foreach entry $detached {
  lassign $entry inst gated_net advance
  set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_$index]
  set net [odb::dbNet_create $block clock_sram_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lassign [inst_pin_location [$inst findITerm clk]] pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$sram_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend srams [list $inst $buffer [branch_nets $gated_net] $advance]
  incr index
}
detailed_placement

proc pin_distance {iterm other} {
  global micron
  lassign [inst_pin_location $iterm] x y
  lassign [inst_pin_location $other] other_x other_y
  return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($micron)}]
}

# Arrival that a sink would get on a tree net: the driver's arrival plus the
# sink's own offset, which is measured on its present net with the wire taken
# out at a fixed slope (ps/um)
proc sink_offset {iterm pin} {
  global wire_slope
  set net [$iterm getNet]
  return [expr {[clock_mid $pin] - [clock_mid [net_driver_pin $net]] - $wire_slope * [pin_distance $iterm [$net getFirstOutput]]}]
}

proc best_net {iterm nets target offset skip reach} {
  global wire_slope
  set best ""
  set best_error 1e9
  foreach net $nets {
    if {[$net getName] in $skip} {
      continue
    }

    # A far flop's or an SRAM's own buffer drives its one sink, and takes no more.
    if {[regexp {^clock_(far|sram)_} [[[$net getFirstOutput] getInst] getName]]} {
      continue
    }
    set distance [pin_distance $iterm [$net getFirstOutput]]
    if {$distance > $reach} {
      continue
    }
    set error [expr {[clock_mid [net_driver_pin $net]] + $offset + $wire_slope * $distance - $target}]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best $net
    }
  }
  return [list $best $best_error]
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Each SRAM buffer takes the tree net whose driver arrives at the SRAM's target
# less the buffer and its wire. Every net tried is measured after connection,
# and the buffer ends on the best of them.
set sram_offset_guess 25.0
set sram_reach 1e9
proc choose_sram_nets {srams} {
  global sram_rounds sram_tolerance sram_offset_guess sram_reach
  set measured {}
  for {set round 0} {$round < $sram_rounds} {incr round} {
    set mean [flop_mean]
    set moved 0
    foreach entry $srams {
      lassign $entry inst buffer nets advance
      set name [$inst getName]
      set input_pin [$buffer findITerm A]
      set target [expr {$mean - $advance}]
      set offset $sram_offset_guess
      if {[$input_pin getNet] ne "NULL"} {
        set clock_pin [get_pins [get_full_name [get_cells $name]]/clk]
        set error [expr {[clock_mid $clock_pin] - $target}]
        dict set measured $name [[$input_pin getNet] getName] [list [$input_pin getNet] $error]
        if {abs($error) <= $sram_tolerance} {
          continue
        }
        set offset [sink_offset $input_pin $clock_pin]
      }
      set tried [expr {[dict exists $measured $name] ? [dict keys [dict get $measured $name]] : {}}]
      lassign [best_net $input_pin $nets $target $offset $tried $sram_reach] net predicted
      if {$net eq ""} {
        continue
      }
      if {[dict exists $measured $name]} {
        set best_measured 1e9
        foreach {key value} [dict get $measured $name] {
          set best_measured [expr {min($best_measured, abs([lindex $value 1]))}]
        }
        if {abs($predicted) >= $best_measured} {
          continue
        }
      }
      move_sink $input_pin $net
      incr moved
    }
    estimate_parasitics -placement
    puts "cts: SRAM round $round, $moved buffers moved"
    if {!$moved} {
      break
    }
  }
  foreach entry $srams {
    lassign $entry inst buffer nets advance
    set best ""
    set best_error 1e9
    foreach {key value} [dict get $measured [$inst getName]] {
      lassign $value net error
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best $net
      }
    }
    if {$best ne [[$buffer findITerm A] getNet]} {
      move_sink [$buffer findITerm A] $best
    }
  }
  estimate_parasitics -placement
}
choose_sram_nets $srams

# Flops far from the mean, and port registers outside a tighter band, move to
# a tree net behind the same gate that brings them nearer the mean.
set port_registers {}
foreach path_end [find_timing_paths -from [get_ports $west_port_names] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_full_name [[$path_end pin] instance]]
}
foreach path_end [find_timing_paths -to [get_ports $east_port_names] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1000] {
  lappend port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
}
set port_registers [lsort -unique $port_registers]

# Gated or ungated net that heads the sink's branch
proc branch_root {net} {
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(clkbuf|delaybuf|wire)} [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Port registers are held about their own mean, which is what their budgets
# need. Pulled toward the flop mean instead, the pilot registers at the west
# edge took stubs of up to 70 um on the port gate's nets and ended later.
set port_pins [get_pins -quiet [lmap cell $port_registers {string cat $cell /CLK}]]
for {set round 0} {$round < $flop_rounds} {incr round} {
  set mean [flop_mean]
  set port_sum 0.0
  foreach pin $port_pins {
    set port_sum [expr {$port_sum + [clock_mid $pin]}]
  }
  set port_mean [expr {$port_sum / [llength $port_pins]}]
  set branches {}
  set moves {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
    set cell [get_full_name [$pin instance]]
    if {$cell in $port_registers} {
      set limit $port_tolerance
      set target $port_mean
    } else {
      set limit $flop_tolerance
      set target $mean
    }
    set error [expr {[clock_mid $pin] - $target}]
    if {abs($error) <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set root [branch_root [$iterm getNet]]
    if {![dict exists $branches [$root getName]]} {
      dict set branches [$root getName] [branch_nets $root]
    }
    set offset [sink_offset $iterm $pin]
    lassign [best_net $iterm [dict get $branches [$root getName]] $target $offset {} $flop_reach] net predicted
    if {$net ne "" && abs($predicted) < abs($error) - $flop_gain} {
      lappend moves [list $iterm $net]
    }
  }
  foreach move $moves {
    move_sink {*}$move
  }
  estimate_parasitics -placement
  puts "cts: flop round $round, [llength $moves] clock pins moved"
  if {![llength $moves]} {
    break
  }
}

# A flop that is still outside its band and finds its net only further away
# gets a buffer of its own beside it, driven from that net, so that it never
# hangs on a long stub. The buffer's own delay counts in the choice.
set far_master [$db findMaster $far_buffer_cell]
set mean [flop_mean]
set port_sum 0.0
foreach pin $port_pins {
  set port_sum [expr {$port_sum + [clock_mid $pin]}]
}
set port_mean [expr {$port_sum / [llength $port_pins]}]
set branches {}
set far {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
  set cell [get_full_name [$pin instance]]
  if {$cell in $port_registers} {
    set limit $port_tolerance
    set target $port_mean
  } else {
    set limit $flop_tolerance
    set target $mean
  }
  set error [expr {[clock_mid $pin] - $target}]
  if {abs($error) <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set root [branch_root [$iterm getNet]]
  if {![dict exists $branches [$root getName]]} {
    dict set branches [$root getName] [branch_nets $root]
  }
  lassign [best_net $iterm [dict get $branches [$root getName]] $target $far_buffer_delay {} $flop_far_reach] \
    net predicted
  if {$net ne "" && abs($predicted) < abs($error) - $flop_gain} {
    lappend far [list $iterm $net]
  }
}
set index 0
foreach entry $far {
  lassign $entry iterm net
  set buffer [odb::dbInst_create $block $far_master clock_far_$index]
  set buffer_net [odb::dbNet_create $block clock_far_${index}_net]
  $buffer_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm Y] connect $buffer_net
  [$buffer findITerm A] connect $net
  lassign [inst_pin_location $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: $index far flops buffered"

# Builder buffers sized to their loads, once the sinks are on their nets. With
# port_tree_held, the buffers on the way to a port register keep their size,
# so that the port registers keep the balance that the moves above gave them.
source flow/clock_balance.tcl
set held {}
set held_pins [expr {$port_tree_held ? $port_pins : ""}]
foreach pin $held_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $held $driver]} {
      break
    }
    dict set held $driver 1
    set input [$driver findITerm [clock_input_pin $driver]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
estimate_parasitics -placement
lassign [size_tree_buffers $clock_port $tree_sizes $tree_slew_target $tree_slew_fixed {estimate_parasitics -placement} \
  $held] sized_before sized_after
puts "cts: tree buffers before sizing: $sized_before"
puts "cts: tree buffers after sizing: $sized_after"

# Leaves still slow once sized get a second driver beside their far sinks.
lassign [leaf_slew_census $leaf_split_limit] worst worst_net over
puts [format "cts: slowest leaf edge after sizing %.1f ps on %s, %d leaves over %.0f ps" $worst $worst_net $over \
  $leaf_split_limit]
foreach line [split_slow_leaves $leaf_split_limit $leaf_split_near $leaf_split_far clock_split_] {
  puts "cts: split $line"
}
global_connect
detailed_placement
estimate_parasitics -placement
lassign [leaf_slew_census $leaf_split_limit] worst worst_net over
puts [format "cts: slowest leaf edge after the split %.1f ps on %s, %d leaves over %.0f ps" $worst $worst_net $over \
  $leaf_split_limit]
choose_sram_nets $srams

# Remaining SRAM error taken up by the buffer's flavour and size. A swap leaves
# the estimated wires of the nets on it stale, so every buffer takes one trial
# cell at a time and the parasitics are estimated again for each.
proc sram_error {inst advance mean} {
  return [expr {[clock_mid [get_pins [get_full_name [get_cells [$inst getName]]]/clk]] - ($mean - $advance)}]
}
set mean [flop_mean]
set trims {}
foreach entry $srams {
  lassign $entry inst buffer nets advance
  dict set trims [$inst getName] [list [$buffer getMaster] [sram_error $inst $advance $mean]]
}
set untrimmed $trims
foreach cell $sram_buffer_trims {
  foreach entry $srams {
    lassign $entry inst buffer nets advance
    $buffer swapMaster [$db findMaster $cell]
  }
  estimate_parasitics -placement
  foreach entry $srams {
    lassign $entry inst buffer nets advance
    set error [sram_error $inst $advance $mean]
    if {abs($error) < abs([lindex [dict get $trims [$inst getName]] 1])} {
      dict set trims [$inst getName] [list [$buffer getMaster] $error]
    }
  }
}
foreach entry $srams {
  lassign $entry inst buffer nets advance
  $buffer swapMaster [lindex [dict get $trims [$inst getName]] 0]
}
detailed_placement
estimate_parasitics -placement
set mean [flop_mean]
puts [format "cts: mean flop clock arrival %.1f ps" $mean]
foreach entry $srams {
  lassign $entry inst buffer nets advance
  set input [[$buffer findITerm A] getNet]
  puts [format "cts: %s clk %+.1f ps from target (%+.1f before the trim), %s on %s" [$inst getName] \
    [sram_error $inst $advance $mean] [lindex [dict get $untrimmed [$inst getName]] 1] \
    [[$buffer getMaster] getName] [$input getName]]
}

# Early subtrees slowed by the flavour of their tree cells
balance_clock_flavours $clock_port $sram_advance $balance_window $balance_guard $flavour_rounds \
  {estimate_parasitics -placement}

lassign [leaf_slew_census $leaf_split_limit] worst worst_net over
puts [format "cts: slowest leaf edge after the flavour balance %.1f ps on %s, %d leaves over %.0f ps" $worst \
  $worst_net $over $leaf_split_limit]

# Scan chains by clock leaf
proc leaf_arrival {inst} {
  return [clock_mid [get_pins [$inst getName]/CLK]]
}
estimate_parasitics -placement
lassign [order_chains_by_leaf $scan_chains leaf_arrival [file join $report_dir scan_chains.txt]] hops removed
puts "cts: $hops scan hops stitched again by clock leaf, $removed repair buffers left without load removed"

# Tree as built
set skew_report [file join $report_dir 4_cts.skew.txt]
estimate_parasitics -placement
report_cts -out_file [file join $report_dir 4_cts.cts.txt]
report_clock_skew -digits 1 > $skew_report
report_clock_latency -digits 1 >> $skew_report

# Port budgets follow the tree, so the SDC is read again before repair, with
# the margin on paths from data inputs.
set ::clock_tree_built 1
set ::flow_input_hold $input_hold_margin
read_constraints
estimate_parasitics -placement

# Repair would otherwise resize and swap tree cells that lie on timed paths and
# undo the balance measured above.
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf|clkload|clock_|fabric_delay|shift_delay)} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_cells $name
  }
}
set_dont_touch [get_cells $tree_cells]
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells $tree_cells]
global_connect
detailed_placement
check_placement -verbose

# The stage's figures are on the constraints as sign-off reads them.
set ::flow_input_hold 0
read_constraints
estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
stop_on_faults cts [concat [check_constraints] [check_macros] [check_supplies]]
save_stage 4_cts

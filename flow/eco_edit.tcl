# Engineering changes on the routed database that add cells, rerouted
# incrementally: delay on the fabric clock and on the crossing D pins for the
# shift-mode hold misses between the clocks, and a second driver for clock leaf
# nets whose far sinks see a slow edge. Only cells that the platform allows are
# used. The flavour changes follow in flow/eco.tcl on this stage's extraction.
source flow/eco_common.tcl

load_stage 5_route
source flow/lory_bfd/clock.tcl
source flow/lory_bfd/eco.tcl
if {!$eco_edits} {
  file copy -force [file join $out_dir 5_route.odb] [file join $out_dir 5_edit.odb]
  file copy -force [file join $out_dir 5_route.v] [file join $out_dir 5_edit.v]
  set report [open [file join $report_dir 5_edit.txt] w]
  puts $report "5_edit: edits off (eco_edits), the routed database of 5_route passed on unchanged"
  close $report
  puts "eco_edit: edits off, 5_route passed on unchanged"
  exit 0
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set_parasitics_estimate
read_extracted [file join $out_dir 5_route.spef]

# The shift view of flow/eco_shift.tcl: scan_en free, so that the scan cells' D
# checks that sign-off times in shift are seen, and hold within one clock left
# to the function view, where the earlier stages repaired it. The clock leaves
# below need only edges and the port paths, which this view times as well.
set ::clock_tree_built 1
read_sdc $sdc_shift
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks fab_clk]
set block [ord::get_db_block]

# Worst hold slack between two clocks at one corner (ps)
proc worst_hold {from to corner} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -from [get_clocks $from] \
    -to [get_clocks $to] -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "eco_edit: no hold path from $from to $to at $corner"
  }
  return [sta::time_sta_ui [$path_end slack]]
}

proc pin_hold {pin corner} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
  if {$path_end eq ""} {
    error "eco_edit: no hold path to [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [$path_end slack]]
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
  return $registers
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# Shift-mode hold
# In shift both clock pins come from one tester clock. The fabric tree arrives
# about 190 ps before the core tree, so the fabric-to-core D pins miss hold and
# the core-to-fabric ones have it to spare. Both directions have paths of one
# register and one inverter (bridge_addr to u_regs.address, bridge_rdata to
# ahb_rdata), so a delay on the fabric clock alone moves slack from one side to
# the other: in run f5 the two worst add up to 51 ps at SS and 18 ps at FF, and
# derating on the added cells takes part of that. So the fabric clock is
# delayed, at its pin, as far as the core-to-fabric side keeps its margin, and
# each fabric-to-core D pin that still lacks its margin gets delay cells of its
# own.
set fabric_net [get_nets $fabric_clock_net]
if {$fabric_net eq ""} {
  error "eco_edit: no net $fabric_clock_net"
}
set fabric_x 0
set fabric_y 0
set fabric_loads [[$block findNet $fabric_clock_net] getITerms]
if {![llength $fabric_loads]} {
  error "eco_edit: $fabric_clock_net drives no cell"
}
foreach iterm $fabric_loads {
  lassign [inst_pin_location $iterm] x y
  incr fabric_x $x
  incr fabric_y $y
}
set fabric_x [expr {$fabric_x / [llength $fabric_loads]}]
set fabric_y [expr {$fabric_y / [llength $fabric_loads]}]

set shift_before {}
foreach corner {slow fast} {
  dict set shift_before $corner [list [worst_hold fab_clk core_clk $corner] [worst_hold core_clk fab_clk $corner]]
}
set fabric_cells 0
set step_slow 0.0
set step_fast 0.0
set back [list [worst_hold core_clk fab_clk slow] [worst_hold core_clk fab_clk fast]]
while {$fabric_cells < $fabric_delay_limit} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $fabric_delay_cell -net $fabric_net \
    -buffer_name fabric_delay_ -net_name fabric_delay_net_]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco_edit: no delay cell was created on $fabric_clock_net"
  }
  $inst setLocation $fabric_x $fabric_y
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] setSigType CLOCK
  incr fabric_cells
  set now [list [worst_hold core_clk fab_clk slow] [worst_hold core_clk fab_clk fast]]
  # Stop where one more cell, taking as much as the most that one has taken,
  # would leave the core-to-fabric side under its margin at either corner.
  set step_slow [expr {max($step_slow, [lindex $back 0] - [lindex $now 0])}]
  set step_fast [expr {max($step_fast, [lindex $back 1] - [lindex $now 1])}]
  set next_slow [expr {[lindex $now 0] - $step_slow}]
  set next_fast [expr {[lindex $now 1] - $step_fast}]
  if {[lindex $now 0] < $fabric_keep || [lindex $now 1] < $fabric_keep} {
    error "eco_edit: fabric clock delay left [format "%.1f %.1f" {*}$now] ps core-to-fabric hold (margin $fabric_keep)"
  }
  set back $now
  if {$next_slow < $fabric_keep || $next_fast < $fabric_keep} {
    break
  }
}
set shift_middle {}
foreach corner {slow fast} {
  dict set shift_middle $corner [list [worst_hold fab_clk core_clk $corner] [worst_hold core_clk fab_clk $corner]]
}
puts "eco_edit: $fabric_cells delay cells on $fabric_clock_net"

set shift_ends {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -from [get_clocks fab_clk] \
    -to [get_clocks core_clk] -slack_max $shift_eco_margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set shift_ends [get_full_name [$path_end pin]] 1
  }
}
set shift_cells 0
set shift_report {}
foreach endpoint [lsort [dict keys $shift_ends]] {
  set pin [get_pins $endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco_edit: $endpoint is not a cell pin"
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
      error "eco_edit: $endpoint still short after $count delay cells"
    }
    # insert_buffer appends a number to the names given
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $shift_delay_cell -load_pins $pin \
      -buffer_name shift_delay_ -net_name shift_delay_net_]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco_edit: no delay cell was created before $endpoint"
    }
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
    incr count
    incr shift_cells
  }
  lappend shift_report [format "%-40s %7.1f %7.1f %2d %7.1f %7.1f" $endpoint $slow_slack $fast_slack $count \
    $slow_now $fast_now]
}
set shift_after {}
foreach corner {slow fast} {
  dict set shift_after $corner [list [worst_hold fab_clk core_clk $corner] [worst_hold core_clk fab_clk $corner]]
}
puts "eco_edit: $shift_cells delay cells on [llength $shift_report] fabric-to-core D pins"

# Far clock sinks
# A leaf net (one that drives registers only) with a sink edge slower than the
# limit at SS, or with a port register further than leaf_far from its driver,
# gets a second driver of the same cell, fed from the same net, next to its
# sinks further than leaf_near from the driver, which move onto it. In run f5 the clock stage had moved flops onto leaf nets 60 to
# 90 um away: their edges came to 58 to 88 ps at TT against 60, and one of them,
# the port register u_front.u_ingress.pil_ready_reg, 65 um from its driver,
# arrived 27.8 ps after the port registers' mean at SS against 25.
set port_registers [port_registers]
if {![dict size $port_registers]} {
  error "eco_edit: no port register found"
}
set split 0
set split_report {}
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
    set slew [get_property [sta_pin $iterm] slew_max]
    set slowest [expr {max($slowest, $slew)}]
  }
  lassign [inst_pin_location $driver] driver_x driver_y
  set farthest 0
  foreach iterm $sinks {
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      lassign [inst_pin_location $iterm] sink_x sink_y
      set farthest [expr {max($farthest, abs($sink_x - $driver_x) + abs($sink_y - $driver_y))}]
    }
  }
  if {$slowest <= $leaf_slew_limit && $farthest <= $leaf_far * 1000} {
    continue
  }
  set moved {}
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [inst_pin_location $iterm] sink_x sink_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $leaf_near * 1000} {
      lappend moved $iterm
      incr x $sink_x
      incr y $sink_y
    }
  }
  if {![llength $moved]} {
    error "eco_edit: leaf [$net getName] has a [format %.1f $slowest] ps edge but no sink beyond $leaf_near um"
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
  lappend split_report [format "%-44s %3d sinks, %2d moved to %s, slowest edge %.1f ps at SS, farthest port register %.1f um" \
    [$net getName] [llength $sinks] [llength $moved] $name $slowest [expr {$farthest / 1000.0}]]
  incr split
}
puts "eco_edit: $split clock leaves given a second driver"
global_connect

# Only new cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved_cells $name 1
  }
}
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [dict get $pins_after $name]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved_cells [string range $pin 0 [string last / $pin]-1]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    destroy_wire $net
    incr rerouted
  }
}

# Guides for the changed nets come from the incremental global route below.
# The detailed route then starts from the guides of every net, with no wire
# kept. Three incremental routes on this flow's routed databases kept over a
# thousand M1 and M2 spacing violations: run e1 (1,798 after two passes, 638
# nets around 322 buffers), run f7 (323 M1 and 767 M2 after its first
# iteration, 196 HB4xp67 cells) and run f9, this stage with only allowed cells
# and the nets of the 404 cells beside the changes rerouted as well (318 M1 and
# 773 M2 after iteration 0, 2,560 in all; stopped in its first iteration). So
# alike a count with other cells and other nets points to the routes read back
# from the database rather than to the edits; that cause is inferred, not
# shown. The route stage's detailed route from guides ended with none on the
# same placement, in about the time that each incremental route took.
set moved_count [dict size $moved_cells]
puts "eco_edit: $moved_count cells new or moved, $rerouted nets with changed pins"
global_route -end_incremental
global_connect
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [destroy_wire $net]} {
    incr unwired
  }
}
puts "eco_edit: wires of $unwired more nets removed, every net routed from its guides"

set route_start [clock seconds]
eco_detailed_route [list -output_drc [file join $report_dir 5_edit_drc.rpt] -droute_end_iter 64 \
  -drc_report_iter_step 8 -verbose 1] \
  [file join $report_dir 5_edit_route.log] 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file [file join $report_dir 5_edit_antennas.txt]

set faults [concat [check_macros] [check_supplies]]
if {$markers} {
  lappend faults "detailed route left $markers violations"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend faults "net [$net getName] has no wire"
  }
}
stop_on_faults eco_edit $faults
save_stage 5_edit

set report [open [file join $report_dir 5_edit.txt] w]
puts $report "5_edit: changes on the routed database of 5_route (timing figures on the SPEF of 5_route,"
puts $report "before the reroute; flow/eco.tcl reports them again on the new extraction)"
puts $report ""
puts $report "Shift-mode hold between the clocks, scan_en free (worst fabric-to-core, core-to-fabric; ps)"
foreach {label figures} [list before $shift_before "after the fabric clock delay" $shift_middle \
  "after the D pin delay" $shift_after] {
  puts $report [format "  %-30s SS %7.1f %7.1f   FF %7.1f %7.1f" $label {*}[dict get $figures slow] \
    {*}[dict get $figures fast]]
}
puts $report "$fabric_cells delay cells ($fabric_delay_cell) on $fabric_clock_net, core-to-fabric margin $fabric_keep ps"
puts $report "D pins: endpoint, slack at SS and FF before (ps), delay cells, slack at SS and FF after (ps)"
foreach line $shift_report {
  puts $report "  $line"
}
puts $report "$shift_cells delay cells ($shift_delay_cell) on [llength $shift_report] D pins, margin $shift_eco_margin ps"
puts $report ""
puts $report "Clock leaves with a second driver (edge over $leaf_slew_limit ps at SS or a port register beyond $leaf_far um;"
puts $report "sinks beyond $leaf_near um move)"
foreach line $split_report {
  puts $report "  $line"
}
puts $report "$split leaves split"
puts $report ""
puts $report [format "%-34s %21s" "cells new or moved" [dict size $moved_cells]]
puts $report [format "%-34s %21s" "nets with changed pins" $rerouted]
puts $report [format "%-34s %21s" "other nets routed from guides" $unwired]
puts $report [format "%-34s %21.1f" "detailed route (min)" $route_minutes]
puts $report [format "%-34s %21s" "router violations" $markers]
close $report
puts [exec cat [file join $report_dir 5_edit.txt]]

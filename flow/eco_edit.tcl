# Engineering changes on the routed database that add cells, rerouted
# incrementally: delay cells on the shift-mode hold misses between the clocks,
# and a second driver for clock leaf nets whose far sinks see a slow edge.
# The flavour changes follow in flow/eco.tcl on this stage's extraction.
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
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Earliest arrival at a pin at one corner (ps), whatever constrains it. In the
# function view the paths between the clocks have no hold check, so the
# unconstrained search still gives their arrival.
proc min_arrival {pin corner} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -unconstrained] 0]
  if {$path_end eq ""} {
    error "eco_edit: no path to [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [[$path_end path] arrival]]
}

# Shift-mode hold list of flow/eco_shift.tcl: endpoint, slack at SS, at FF
proc read_shift_list {file} {
  set list {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "eco_edit: unparsed line in $file: $line"
    }
    lappend list $line
  }
  close $handle
  return $list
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
# Each endpoint that misses, or keeps less than the margin, gets delay cells
# next to its pin, one at a time, until its earliest arrival has grown by what
# it lacks at both corners.
set shift_list [read_shift_list [file join $report_dir 5_route_shift_hold.txt]]
set shift_cells 0
set shift_report {}
foreach entry $shift_list {
  lassign $entry endpoint slow_slack fast_slack
  set need_slow [expr {$shift_eco_margin - $slow_slack}]
  set need_fast [expr {$shift_eco_margin - $fast_slack}]
  if {$need_slow <= 0 && $need_fast <= 0} {
    continue
  }
  set pin [get_pins $endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco_edit: $endpoint is not a cell pin"
  }
  lassign [inst_pin_location $iterm] pin_x pin_y
  set base_slow [min_arrival $pin slow]
  set base_fast [min_arrival $pin fast]
  set count 0
  while {1} {
    set gain_slow [expr {[min_arrival $pin slow] - $base_slow}]
    set gain_fast [expr {[min_arrival $pin fast] - $base_fast}]
    if {$gain_slow >= $need_slow && $gain_fast >= $need_fast} {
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
    $gain_slow $gain_fast]
}
puts "eco_edit: $shift_cells delay cells on [llength $shift_report] shift-mode hold endpoints"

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
puts "eco_edit: [dict size $moved_cells] cells new or moved, $rerouted nets to reroute"
global_route -end_incremental
global_connect

set route_start [clock seconds]
eco_detailed_route [list -output_drc [file join $report_dir 5_edit_drc.rpt] -droute_end_iter 64 -verbose 1] \
  [file join $report_dir 5_edit_route.log] 3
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
puts $report "Shift-mode hold: endpoint, slack at SS and FF before (ps), delay cells, arrival gained at SS and FF (ps)"
foreach line $shift_report {
  puts $report "  $line"
}
puts $report "$shift_cells delay cells ($shift_delay_cell) on [llength $shift_report] endpoints, margin $shift_eco_margin ps"
puts $report ""
puts $report "Clock leaves with a second driver (edge over $leaf_slew_limit ps at SS or a port register beyond $leaf_far um;"
puts $report "sinks beyond $leaf_near um move)"
foreach line $split_report {
  puts $report "  $line"
}
puts $report "$split leaves split"
puts $report ""
puts $report [format "%-34s %21s" "cells new or moved" [dict size $moved_cells]]
puts $report [format "%-34s %21s" "nets rerouted" $rerouted]
puts $report [format "%-34s %21.1f" "detailed route (min)" $route_minutes]
puts $report [format "%-34s %21s" "router violations" $markers]
close $report
puts [exec cat [file join $report_dir 5_edit.txt]]

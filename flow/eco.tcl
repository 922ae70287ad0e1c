# Flavour changes on the routed database of the edit stage: no cell moves and no wire changes
source flow/eco_common.tcl

load_stage 5_edit
source flow/lory_bfd/clock.tcl
source flow/lory_bfd/eco.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers

# Timing before, on the SPEF that flow/extract.tcl wrote for the edited database
# in its own session.
# The SDC sets the port budgets from the clock arrivals that it finds, so it is
# read after the parasitics.
set_parasitics_estimate
read_extracted [file join $out_dir 5_edit.spef]
set ::clock_tree_built 1
read_constraints
set before [eco_figures]
report_stage_timing 5_eco_before
report_checks -path_delay min -scenes fast -group_path_count 4 -fields {net cap slew} -digits 1

# Changes that keep every footprint and wire: early clock subtrees slowed by
# flavour on the routed wires, then hold misses mended by flavour
source flow/clock_balance.tcl
balance_clock_flavours $clock_port $sram_advance $balance_window $balance_guard $flavour_rounds {}

# Then every tree cell that the insertion leaves room for goes to LVT, which
# leaks and switches less, as long as no setup endpoint at SS that kept the
# margin loses it.
set setup_short [lindex [violations max slow $eco_setup_margin] 0]
balance_clock_flavours $clock_port $sram_advance 0.0 $balance_guard $flavour_rounds {} {SL L} 1.3 \
  [list expr "\[lindex \[violations max slow $eco_setup_margin\] 0\] <= $setup_short"]

# Setup misses at SS mended by flavour: each cell of a failing path goes to the
# next faster flavour where the hold slack at its outputs keeps this room (ps).
# Run f10's full reroute of the edited database left one clock-gate enable at
# -1.7 ps after the step above; nothing else in this pass speeds a path up.
set eco_setup_hold_room 15.0
proc repair_setup_by_flavour {steps hold_room rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set chosen {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1] {
      set path [$path_end path]
      set start [get_full_name [[$path start_path] pin]]
      set endpoint [get_full_name [$path_end pin]]
      foreach pin [$path pins] {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$name ne $endpoint && $iterm ne "NULL" && [$iterm isOutputSignal]} {
          dict lappend chosen [$iterm getInst] $pin
        }
        if {$name eq $start} {
          break
        }
      }
    }
    set swapped 0
    dict for {inst pins} $chosen {
      set faster [clock_slower_master [$inst getMaster] $steps]
      if {$faster eq ""} {
        continue
      }
      set room 1e9
      foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && abs($slack) < 1e6} {
          set room [expr {min($room, $slack)}]
        }
      }
      if {$room < $hold_room} {
        continue
      }
      $inst swapMaster $faster
      incr swapped
    }
    puts "eco: setup round $round, [dict size $chosen] cells on failing paths, $swapped made faster"
    incr total $swapped
    if {!$swapped} {
      break
    }
  }
  return $total
}
set quickened [repair_setup_by_flavour $eco_slew_steps $eco_setup_hold_room $eco_flavour_rounds]

set slowed [repair_hold_by_flavour $eco_hold_steps $eco_flavour_setup_room $eco_flavour_rounds]
set hastened [repair_slew_by_flavour $eco_slew_steps slow $eco_flavour_rounds]
incr hastened [repair_slew_by_flavour $eco_slew_steps fast $eco_flavour_rounds]
set flavoured [eco_figures]

# A database with nothing left to repair is saved without a reroute, and so is
# one with items left while the reroute is off.
proc open_items {figures} {
  set count 0
  foreach figure {"hold endpoints failing at FF" "hold endpoints failing at SS" "max slew violations at SS"
    "max slew violations at FF" "max capacitance violations at SS" "max capacitance violations at FF"} {
    if {![dict exists $figures $figure]} {
      error "eco: no figure '$figure' in the timing report"
    }
    incr count [dict get $figures $figure]
  }
  return $count
}
if {![open_items $flavoured] || !$eco_reroute} {
  save_stage 5_eco
  file copy -force [file join $out_dir 5_edit.spef] [file join $out_dir 5_eco.spef]
  report_stage_timing 5_eco
  set report [open [file join $report_dir 5_eco.txt] w]
  puts $report [format "%-34s %10s %10s" figure before after]
  dict for {figure value} $before {
    puts $report [format "%-34s %10s %10s" $figure $value [dict get $flavoured $figure]]
  }
  puts $report "$quickened cells made faster for setup, $slowed slowed for hold and $hastened drivers made faster for slew by flavour; no cell moved and no net was rerouted"
  if {[open_items $flavoured]} {
    puts $report "[open_items $flavoured] hold, slew or capacitance items are left, and buffer repair with a reroute is off (eco_reroute)"
  }
  close $report
  puts [exec cat [file join $report_dir 5_eco.txt]]
  exit 0
}

# Repair
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set mended [mend_hold $eco_delay_cell $eco_mend_setup_room $eco_mend_limit]
puts "eco: $mended delay cells after hold repair"

# Only new and resized cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set pins_after [net_pins]
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [dict get $pins_after $name]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [string range $pin 0 [string last / $pin]-1]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    destroy_wire $net
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets to reroute"
global_route -end_incremental
global_connect

# Detailed route of the changed nets
set route_start [clock seconds]
eco_detailed_route [list -output_drc [file join $report_dir 5_eco_drc.rpt] -droute_end_iter 64 -verbose 1] \
  [file join $report_dir 5_eco_route.log] 3
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file [file join $report_dir 5_eco_antennas.txt]

set faults [concat [check_macros] [check_supplies]]
if {$markers} {
  lappend faults "detailed route left $markers violations"
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend faults "net [$net getName] has no wire"
  }
}
stop_on_faults eco $faults
save_stage 5_eco

# Timing after, on a new extraction. It drops the router's patches, so the
# database is saved first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir 5_eco.spef]
read_extracted [file join $out_dir 5_eco.spef]
set after [eco_figures]
report_stage_timing 5_eco
set report [open [file join $report_dir 5_eco.txt] w]
puts $report [format "%-34s %10s %10s" figure before after]
dict for {figure value} $before {
  puts $report [format "%-34s %10s %10s" $figure $value [dict get $after $figure]]
}
puts $report [format "%-34s %21s" "cells added" [expr {[dict get $after "standard cells"] - [dict get $before "standard cells"]}]]
puts $report [format "%-34s %21s" "nets rerouted" $rerouted]
puts $report [format "%-34s %21.1f" "detailed route (min)" $route_minutes]
puts $report [format "%-34s %21s" "router violations" $markers]
close $report
puts [exec cat [file join $report_dir 5_eco.txt]]

# Clock tree: root buffer and root gates at the entry, one register tree, SRAM taps, repair
source flow/openroad.tcl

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
set root_master [$db findMaster $clock_root_buffer]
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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $tree_buffers \
  -apply_ndr $clock_ndr -repair_clock_nets
global_connect
detailed_placement

# Measured arrivals, late at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
  set total [expr {$total + [clock_arrival $pin]}]
  incr count
}
set flop_mean [expr {$total / $count}]
puts [format "cts: mean flop clock arrival %.1f ps over %d flops" $flop_mean $count]

# SRAM clocks back on the tree of their own gate. Each macro takes the net, from
# the gate's net down through the tree buffers, whose driver arrives closest to
# the flops' mean less the macro's internal clock path.
set buffer_master_pattern {BUF*}
foreach entry $detached {
  lassign $entry inst gated_net advance
  set target [expr {$flop_mean - $advance}]
  lassign [inst_pin_location [$inst findITerm clk]] pin_x pin_y
  set best ""
  set best_cost 1e9
  set nets [list $gated_net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set driver [$net getFirstOutput]
    lassign [inst_pin_location $driver] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [clock_arrival $driver_pin]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$distance > $sram_tap_reach} {
      set cost [expr {$cost + 1000 + $distance}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match $buffer_master_pattern [[$load getMaster] getName]]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  lassign $best net arrival distance
  [$inst findITerm clk] connect $net
  puts [format "cts: %s clk on %s, driver at %.1f ps for %.1f, %.1f um" \
    [$inst getName] [$net getName] $arrival $target $distance]
}

# Tree as built
set skew_report [file join $report_dir 4_cts.skew.txt]
estimate_parasitics -placement
report_cts -out_file [file join $report_dir 4_cts.cts.txt]
report_clock_skew -digits 1 > $skew_report
report_clock_latency -digits 1 >> $skew_report

# Port budgets follow the tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
report_design_area
stop_on_faults cts [concat [check_constraints] [check_macros] [check_supplies]]
save_stage 4_cts

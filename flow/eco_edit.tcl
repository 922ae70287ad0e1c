# Edits that add cells on the routed database, off by default (eco_edits), with
# every net routed again from its guides: delay on the fabric clock and on the
# crossing D pins, and a second driver for clock leaves whose far sinks see a
# slow edge. The clock stage now adds the crossing delay cells. The flavour
# changes follow in flow/eco.tcl on this stage's extraction.
source flow/eco_common.tcl
source flow/clock_edits.tcl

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
set ::flow_scan_free 1
read_sdc $sdc_shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks fab_clk]
set block [ord::get_db_block]

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

set shift_before [shift_crossings]
set fabric_cells [delay_fabric_clock]
set shift_middle [shift_crossings]
puts "eco_edit: $fabric_cells delay cells on $fabric_clock_net"
lassign [delay_crossing_pins] shift_cells shift_report
set shift_after [shift_crossings]
puts "eco_edit: $shift_cells delay cells on [llength $shift_report] fabric-to-core D pins"
lassign [split_far_leaves] split split_report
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

set report_file [file join $report_dir 5_edit.txt]
write_edit_report $report_file \
  "5_edit: changes on the routed database of 5_route (timing figures on the SPEF of 5_route, before the reroute)" \
  [list before $shift_before "after the fabric clock delay" $shift_middle "after the D pin delay" $shift_after] \
  $fabric_cells $shift_cells $shift_report $split $split_report
set report [open $report_file a]
puts $report ""
puts $report [format "%-34s %21s" "cells new or moved" [dict size $moved_cells]]
puts $report [format "%-34s %21s" "nets with changed pins" $rerouted]
puts $report [format "%-34s %21s" "other nets routed from guides" $unwired]
puts $report [format "%-34s %21.1f" "detailed route (min)" $route_minutes]
puts $report [format "%-34s %21s" "router violations" $markers]
close $report
puts [exec cat $report_file]

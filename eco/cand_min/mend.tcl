# Candidate threshold: every endpoint timed on the routed change's extraction at
# both corners, and mended by flavour, so that no cell moves and no wire changes
source flow/eco_common.tcl
source flow/clock_balance.tcl
source eco/cand_min/settings.tcl

load_stage eco_2_route
source flow/lory_bfd/clock.tcl
source flow/lory_bfd/eco.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers

# The SDC sets the port budgets from the clock arrivals that it finds, so it is
# read after the parasitics.
set_parasitics_estimate
read_extracted [file join $out_dir eco_2_route.spef]
set ::clock_tree_built 1
read_constraints
set before [eco_figures]
report_stage_timing eco_2_route

# Clock arrival of the new flops against their neighbours at SS
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set arrivals {}
foreach {flop neighbour} {
  u_regs.cand_min[0]_reg u_regs.write_data[0]_reg
  u_regs.cand_min[15]_reg u_regs.write_data[15]_reg
  u_regs.control_select[15]_reg u_regs.control_select[14]_reg
  u_ctrl.sinr_eligible_reg u_ctrl.top_above[0]_reg
} {
  lappend arrivals [format "%-32s %7.1f ps, %-28s %7.1f ps" $flop [arrival $flop/CLK] $neighbour [arrival $neighbour/CLK]]
}

# Flavour passes of the frozen flow's ECO stage
set slowed [repair_hold_by_flavour $eco_hold_steps $eco_flavour_setup_room $eco_flavour_rounds]
set hastened [repair_slew_by_flavour $eco_slew_steps slow $eco_flavour_rounds]
incr hastened [repair_slew_by_flavour $eco_slew_steps fast $eco_flavour_rounds]
set after [eco_figures]

save_stage 5_eco
file copy -force [file join $out_dir eco_2_route.spef] [file join $out_dir 5_eco.spef]
report_stage_timing 5_eco

set report [open [file join $report_dir 5_eco.txt] w]
puts $report "5_eco: the change's routed database, mended by flavour (timing on the SPEF of eco_2_route)"
puts $report [format "%-34s %10s %10s" figure before after]
dict for {figure value} $before {
  puts $report [format "%-34s %10s %10s" $figure $value [dict get $after $figure]]
}
puts $report "$slowed cells slowed for hold and $hastened drivers made faster for slew by flavour; no cell moved and no net was rerouted"
puts $report "clock arrival at SS, new flop against a neighbour:"
foreach line $arrivals {
  puts $report "  $line"
}
close $report
puts [exec cat [file join $report_dir 5_eco.txt]]

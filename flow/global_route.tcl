# Global route with layer adjustments, then timing repair on the routed estimates
source flow/openroad.tcl

load_stage 4_cts
set ::clock_tree_built 1
set ::flow_input_hold $input_hold_margin
read_constraints
set_parasitics_estimate
source flow/lory_bfd/clock.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers

# Lower layers carry the pin access and the rails, so they get less capacity.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route -verbose -congestion_report_file [file join $report_dir 5_congestion.rpt]

# Repair on global-route parasitics. Moved and new cells are rerouted
# incrementally, so the guides stay whole.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing 5_global_before_repair

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin

# Timing repair would otherwise resize and swap tree cells and undo the balance.
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf|clkload|clock_|fabric_delay|shift_delay)} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_cells $name
  }
}
set_dont_touch [get_cells $tree_cells]
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $route_hold_margin
unset_dont_touch [get_cells $tree_cells]
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# The stage's figures are on the constraints as sign-off reads them.
set ::flow_input_hold 0
read_constraints
estimate_parasitics -global_routing
report_stage_timing 5_global
report_design_area
stop_on_faults global_route [concat [check_macros] [check_supplies]]
save_stage 5_global

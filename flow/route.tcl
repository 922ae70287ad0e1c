# Routing: global route with layer adjustments, detailed route
source flow/openroad.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_parasitics_estimate
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Lower layers carry the pin access and the rails, so they get less capacity.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route -verbose -congestion_report_file [file join $report_dir 5_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_stage_timing 5_global_route

detailed_route -output_drc [file join $report_dir 5_route_drc.rpt] -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -droute_end_iter 64 -verbose 1
stop_on_faults route [concat [check_macros] [check_supplies]]
save_stage 5_route

# Congestion of the placed design by a trial global route, not saved
source flow/openroad.tcl

load_stage 3_place
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir 3_place_congestion.rpt]

# Detailed route on the global-route guides
source flow/openroad.tcl

load_stage 5_global
source flow/lory_bfd/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers

detailed_route -output_drc [file join $report_dir 5_route_drc.rpt] -droute_end_iter 64 \
  -drc_report_iter_step 8 -verbose 1
check_antennas -report_file [file join $report_dir 5_route_antennas.txt]
stop_on_faults route [concat [check_macros] [check_supplies]]
save_stage 5_route

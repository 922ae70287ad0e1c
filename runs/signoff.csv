name,figure,value
lory_bfd,beam_cycles_times_lanes,512
lory_bfd,bench_beam_cycles,512
lory_bfd,bench_idle_end_ns,19342.6
lory_bfd,bench_idle_start_ns,15574.6
lory_bfd,bench_lanes,1
lory_bfd,bench_latency_cycles,365
lory_bfd,cell_area_um2,9620.42
lory_bfd,core_area_um2,29846.8
lory_bfd,die_area_um2,31449.2
lory_bfd,excepted_endpoints,190
lory_bfd,exceptions,10
lory_bfd,hold_slack_ns,0.002659
lory_bfd,latency_after_second_pass,109
lory_bfd,max_delays_ns,0.94118
lory_bfd,period_ns,0.94118
lory_bfd,power_mw,40.7725
lory_bfd,setup_slack_ns,0.002208
lory_bfd,synth_cells,60630
lory_bfd,timed_endpoints,41350
lory_bfd,wire_length_um,441340
lory_bfd_eco,beam_cycles_times_lanes,512
lory_bfd_eco,bench_beam_cycles,512
lory_bfd_eco,bench_idle_end_ns,19342.6
lory_bfd_eco,bench_idle_start_ns,15574.6
lory_bfd_eco,bench_lanes,1
lory_bfd_eco,bench_latency_cycles,365
lory_bfd_eco,cell_area_um2,9646.42
lory_bfd_eco,core_area_um2,29846.8
lory_bfd_eco,die_area_um2,31449.2
lory_bfd_eco,excepted_endpoints,190
lory_bfd_eco,exceptions,10
lory_bfd_eco,hold_slack_ns,0.002552
lory_bfd_eco,latency_after_second_pass,109
lory_bfd_eco,max_delays_ns,0.94118
lory_bfd_eco,period_ns,0.94118
lory_bfd_eco,power_mw,40.7902
lory_bfd_eco,setup_slack_ns,0.002205
lory_bfd_eco,synth_cells,60967
lory_bfd_eco,timed_endpoints,41424
lory_bfd_eco,wire_length_um,446326
lory_bfd_mend,beam_cycles_times_lanes,512
lory_bfd_mend,bench_beam_cycles,512
lory_bfd_mend,bench_idle_end_ns,19342.6
lory_bfd_mend,bench_idle_start_ns,15574.6
lory_bfd_mend,bench_lanes,1
lory_bfd_mend,bench_latency_cycles,365
lory_bfd_mend,cell_area_um2,9684.46
lory_bfd_mend,core_area_um2,29846.8
lory_bfd_mend,die_area_um2,31449.2
lory_bfd_mend,excepted_endpoints,190
lory_bfd_mend,exceptions,10
lory_bfd_mend,hold_slack_ns,0.002995
lory_bfd_mend,latency_after_second_pass,109
lory_bfd_mend,max_delays_ns,0.94118
lory_bfd_mend,period_ns,0.94118
lory_bfd_mend,power_mw,40.944
lory_bfd_mend,setup_slack_ns,0.000669
lory_bfd_mend,synth_cells,61058
lory_bfd_mend,timed_endpoints,41382
lory_bfd_mend,wire_length_um,442107

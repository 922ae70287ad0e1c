# Global placement, timing-driven
source flow/openroad.tcl

load_stage 2_pdn
read_constraints
set faults [check_constraints 0]
set_parasitics_estimate
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_dont_use $dont_use

global_connect
puts "global place: [hold_port_buffers] port buffers held"

# One timing-driven pass, late enough that wire lengths are meaningful. Each pass
# repairs and rebuffers the whole netlist, about six minutes at 85,000 cells.
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow {35}
global_connect

estimate_parasitics -placement
report_stage_timing 3_global

lappend faults {*}[check_macros] {*}[check_supplies]
stop_on_faults global_place $faults
save_stage 3_global

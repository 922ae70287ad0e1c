# Placement: scan stitching, electrical and setup repair, detailed placement
source flow/openroad.tcl
source flow/scan.tcl

load_stage 3_global
read_constraints
set_parasitics_estimate
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_dont_use $dont_use

# Scan chains by location
set chain_report [file join $report_dir scan_chains.txt]
lassign [stitch_scan_chains $scan_chains $fabric_clock $lockup_cell $chain_report] flops length fabric
puts "scan: $flops flops in $scan_chains chains of up to $length, $fabric fabric flops"
global_connect
set faults [check_constraints]

# Synchronizers stay two flops joined by one wire
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *.stage1* [$inst getName]]} {
    [[$inst findITerm QN] getNet] setDoNotTouch 1
  }
}

# Electrical and setup repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area

lappend faults {*}[check_macros] {*}[check_supplies]
stop_on_faults place $faults
save_stage 3_place
write_def [file join $out_dir 3_place.def]

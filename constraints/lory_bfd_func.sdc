# Lory-BFD function mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% in place of 5%.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram_32x46 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test controls
# Function mode holds both test controls low. The flow sets flow_scan_free to leave
# them free, so that the shift paths between scan flops get hold repair as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The block's timing views are written without the driver, because
# write_timing_model would count its delay into every arc.
if {![info exists ::handoff_view] || !$::handoff_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# The flow's hold repair sessions set flow_input_hold (ps) to ask the data
# inputs for more hold than their budget gives: a margin for the estimate
# error of paths from a port (flow/lory_bfd/setup.tcl). Sign-off and the
# hand-off views leave it unset, which reads 0.
set input_hold [expr {[info exists ::flow_input_hold] ? -$::flow_input_hold : 0}]

# Pilot stream, west
set pilot_inputs [get_ports {pil_valid pil_data[*] pil_beam[*] pil_re[*]}]
set_input_delay {*}$core_outside -max 376 $pilot_inputs
set_input_delay {*}$core_outside -min $input_hold $pilot_inputs
set_output_delay {*}$core_outside -max 376 [get_ports pil_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pil_ready]

# Report stream, east
set_input_delay {*}$core_outside -max 470 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min $input_hold [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_irq}]
set_output_delay {*}$core_outside -max 470 $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs

# AHB-Lite, north
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fabric_outside -max 1375 $ahb_inputs
set_input_delay {*}$fabric_outside -min $input_hold $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$fabric_outside -max 1375 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Test ports, south
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 280 $test_inputs
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min $input_hold [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 280 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# Resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# Both reset pins are asynchronous and enter through a two-flop synchronizer in their
# own domain, so each is bounded to one core period from the pin and has no hold check.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Register bridge
# Request, acknowledge and in-reset flags pass lory_sync, and the held address, data
# and response buses are sampled only after their synchronizer. A bound of one core
# period keeps the bits of a bus within one sampling edge, and hold is not checked.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Same bound on the way back, for acknowledge, read data and the core's in-reset flag.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

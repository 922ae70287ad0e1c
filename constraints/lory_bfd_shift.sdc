# Lory-BFD scan shift mode (ps, fF)

# Tester clock
# The tester drives both clock pins in phase from one 100 MHz clock, so the two
# clocks share a waveform and every path between them is timed.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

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

# Shift
# Scan mode bypasses the reset synchronizers and scan enable selects the scan inputs
# of every flop and opens every clock gate, as the tester holds them during shift.
set_case_analysis 1 [get_ports scan_mode]
# The flow's shift sessions set flow_scan_free and leave scan_en free. With the
# clock gates' SE held at 1, OpenSTA passes no edge through them, so their
# registers would fall out of the mean clock arrival that the port budgets
# below count from (at FF in run r13 the flow read the core mean 30 ps later
# than sign-off, which times those registers), and the D checks between the
# clocks would not be timed.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# Margin of the flow's hold repair on paths from a data input, as in the
# function mode's constraints; sign-off reads 0.
set input_hold [expr {[info exists ::flow_input_hold] ? -$::flow_input_hold : 0}]

set core_inputs [get_ports {core_rst_n scan_en scan_mode scan_in[*] pil_valid pil_data[*] pil_beam[*] pil_re[*] rpt_ready}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$core_outside -min $input_hold [get_ports {scan_in[*] pil_valid pil_data[*] pil_beam[*] pil_re[*] rpt_ready}]
set core_outputs [get_ports {scan_out[*] pil_ready rpt_valid rpt_data[*] rpt_irq}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set fabric_inputs [get_ports {fab_rst_n ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_rst_n]
set_input_delay {*}$fabric_outside -min $input_hold [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

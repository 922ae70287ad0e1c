# Shift-mode hold between the clocks, on the tree as built
#
# The shift SDC holds scan_en at 1, so the scan cells' D checks that sign-off
# also times in shift stay out of the shift hold repair. This session frees
# scan_en and leaves hold within one clock to the other views, so that it sees
# only the crossings between the fabric and core clocks.
source flow/openroad.tcl
source flow/clock_edits.tcl

load_stage 4_cts
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $sdc_shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks fab_clk]
set_parasitics_estimate
source flow/lory_bfd/clock.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

set before [shift_crossings]
set fabric_cells [delay_fabric_clock]
set middle [shift_crossings]
lassign [delay_crossing_pins] pin_cells pin_lines
set after [shift_crossings]
puts "shift_cross: $fabric_cells delay cells on $fabric_clock_net, $pin_cells on [llength $pin_lines] D pins"
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set placed [shift_crossings]
write_edit_report [file join $report_dir 4_shift_cross.txt] \
  "4_shift_cross: shift-mode crossings on the clock stage's tree (estimated wires)" \
  [list before $before "after the fabric clock delay" $middle "after the D pin delay" $after \
    "after legalization" $placed] $fabric_cells $pin_cells $pin_lines 0 {}
puts [exec cat [file join $report_dir 4_shift_cross.txt]]
stop_on_faults shift_cross [concat [check_macros] [check_supplies]]
save_stage 4_cts

# Hold in the shift view, after the crossing delays of flow/shift_cross.tcl
#
# The tester drives both clock pins in phase during shift, so paths between the
# clocks are timed there, which the function view, where the clocks are
# asynchronous, never sees. scan_en is left free (flow_scan_free), as in the
# other shift sessions, so that the gated registers keep their clock and count
# in the mean arrival that the port budgets follow; the D pins between the
# clocks already have their delay cells from flow/shift_cross.tcl.
source flow/openroad.tcl

load_stage 4_cts
set ::clock_tree_built 1
set ::flow_input_hold $input_hold_margin
set ::flow_scan_free 1
read_sdc $sdc_shift
set_parasitics_estimate
source flow/lory_bfd/clock.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement
report_stage_timing 4_shift_before

# Tree cells stay as they are
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf|clkload|clock_|fabric_delay|shift_delay)} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_cells $name
  }
}
set_dont_touch [get_cells $tree_cells]
repair_timing -hold -hold_margin $shift_hold_margin
unset_dont_touch [get_cells $tree_cells]
global_connect
detailed_placement
check_placement -verbose

# The stage's figures are on the constraints as sign-off reads them.
set ::flow_input_hold 0
read_sdc $sdc_shift
estimate_parasitics -placement
report_stage_timing 4_shift
stop_on_faults shift_hold [concat [check_macros] [check_supplies]]
save_stage 4_cts

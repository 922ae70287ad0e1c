# Clock tree: detach the SRAM clocks, build one tree, hang the SRAMs back, repair
source flow/openroad.tcl

load_stage 3_place
read_constraints
set_parasitics_estimate
source flow/lory_bfd/clock.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# SRAM clock pins off the tree
set detached {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_advance $master]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend detached [list $inst [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets

# SRAM clocks back, each on a buffer beside its macro fed from its gate's net
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $detached {
  lassign $entry inst net
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_[$inst getId]]
  set output [odb::dbNet_create $block sram_clock_net_[$inst getId]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$inst findITerm clk] connect $output
  lassign [inst_pin_location [$inst findITerm clk]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Timing with the built tree; the SDC measures port budgets from it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $report_dir 4_cts.skew.txt]
report_clock_latency -digits 1 >> [file join $report_dir 4_cts.skew.txt]

repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
stop_on_faults cts [concat [check_constraints] [check_macros] [check_supplies]]
save_stage 4_cts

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

# The scan ports had no logic at the floorplan, so their buffers come now. The
# last flop of a chain also feeds logic, so the buffer takes the port alone.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach {port kind} [list scan_in\[$chain\] in scan_out\[$chain\] out] {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_${kind}_buffer_$chain]
    set net [odb::dbNet_create $block scan_${kind}_port_$chain]
    if {$kind eq "in"} {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
    } else {
      $bterm disconnect
      $bterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
}
global_connect
hold_port_buffers

# Port buffers onto their pins, inside the core edge. Detailed placement then
# puts each on the nearest free site.
set core [$block getCoreArea]
set moved 0
foreach pair [port_buffers] {
  lassign $pair bterm inst
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place: $moved port buffers moved to their pins"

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

# Synchronizer pairs on one clock driver, on the routed database
#
# The clock stage gives a far sink a driver of its own. Where the first stage
# of a synchronizer got one and its second stage sits on another branch, the
# two are clocked tens of ps apart, and the one wire between them, which hold
# repair may not touch, misses hold at the second stage's scan input. The
# first stage moves to its partner's clock net. The driver it leaves stays in
# place as a load on its branch, so that no other wire or arrival changes.
source flow/openroad.tcl
source eco/eco_route.tcl

load_stage 5_edit
source flow/lory_bfd/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set block [ord::get_db_block]
file delete [file join $report_dir 5_edit_sync_nets.txt]
set report [open [file join $report_dir 5_edit_sync.txt] w]
puts $report "5_edit: synchronizer first stages moved to their partner's clock net"

global_route -start_incremental
set changed {}
foreach first [$block getInsts] {
  if {![string match *.stage1* [$first getName]]} {
    continue
  }
  set second [$block findInst [string map {.stage1 .stage2} [$first getName]]]
  if {$second eq "NULL"} {
    continue
  }
  set clock_pin [$first findITerm CLK]
  set own_net [$clock_pin getNet]
  set partner_net [[$second findITerm CLK] getNet]
  if {$own_net eq $partner_net || [$own_net getITermCount] != 2} {
    continue
  }

  set driver [$own_net getFirstOutput]
  puts $report "[$first getName]: from [$own_net getName] ([[$driver getInst] getName]) to [$partner_net getName]"
  eco_destroy_wires [list $own_net]
  $clock_pin disconnect
  $driver disconnect
  odb::dbNet_destroy $own_net
  $clock_pin connect $partner_net
  lappend changed $partner_net
}

set faults {}
if {[llength $changed]} {
  lassign [eco_route_held $changed [file join $report_dir 5_edit_sync_drc.rpt] \
    [list -droute_end_iter 24 -drc_report_iter_step 1]] rerouted markers minutes wires_changed unwired
  puts $report [format "%d nets rerouted, %d with a new or changed wire, %d markers, %.1f min" \
    $rerouted $wires_changed $markers $minutes]
  # The rerouted nets, for the corner spacing check (mend/corner_guard.tcl)
  set handle [open [file join $report_dir 5_edit_sync_nets.txt] w]
  foreach net $::eco_rerouted_nets {
    puts $handle [$net getName]
  }
  close $handle
  if {$markers} {
    lappend faults "the route of the moved clock pins left $markers markers"
  }
  if {$unwired} {
    lappend faults "$unwired nets have no wire"
  }
} else {
  puts $report "no pair split between a driver of its own and another clock net"
}
close $report
puts [exec cat [file join $report_dir 5_edit_sync.txt]]

check_antennas -report_file [file join $report_dir 5_edit_sync_antennas.txt]
stop_on_faults edit_sync [concat $faults [check_macros] [check_supplies]]
save_stage 5_edit

# Corner spacing of the nets that the edit stage routed again
#
# mend/sync_clock.tcl routes its nets with every other net held, and the
# router does not keep its new wires to corner spacing against held wires
# (run m5: 6 markers beside its resized clock gates; see eco_corner_nets in
# eco/eco_route.tcl). This runs the router's checker in a session of its own
# (eco/eco_corner_check.tcl) over those nets and stops the stage on any
# marker, before sign-off would find it.
source flow/common.tcl

set nets_file [file join $report_dir 5_edit_sync_nets.txt]
set out_file [file join $report_dir 5_edit_corner.txt]
if {![file exists $nets_file]} {
  puts "ERROR: $nets_file is missing, so the nets that the edit stage routed are not known"
  exit 1
}
file delete $out_file
set ::env(ECO_CORNER_STAGE) 5_edit
set ::env(ECO_CORNER_NETS) $nets_file
set ::env(ECO_CORNER_OUT) $out_file
if {[catch {exec openroad -no_init -exit eco/eco_corner_check.tcl >@ stdout 2>@ stderr} message]} {
  puts "ERROR: the corner spacing check stopped: $message"
  exit 1
}
if {![file exists $out_file]} {
  puts "ERROR: the corner spacing check wrote no result"
  exit 1
}
set handle [open $out_file]
set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
if {![regexp {^markers (\d+)$} [lindex $lines 0] -> markers]} {
  puts "ERROR: unread first line in $out_file: [lindex $lines 0]"
  exit 1
}
if {$markers} {
  puts "ERROR: $markers corner spacing markers on the rerouted nets, on [join [lrange $lines 1 end] { }]"
  exit 1
}
puts "corner_guard: no corner spacing marker on the nets that the edit stage routed again"

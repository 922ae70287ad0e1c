# Corner spacing check of rerouted nets, in a session of its own
#
# Reads the stage ECO_CORNER_STAGE afresh and runs the router's checker over
# the wires of the nets named in ECO_CORNER_NETS (one name a line). Writes the
# count of corner spacing markers on those nets and the nets on both sides of
# each to ECO_CORNER_OUT (first line 'markers N', then one name a line). See
# eco_corner_nets in eco_route.tcl for why the session neither routes nor
# saves.
source flow/openroad.tcl
source eco/eco_route.tcl

foreach name {ECO_CORNER_STAGE ECO_CORNER_NETS ECO_CORNER_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set handle [open $::env(ECO_CORNER_NETS)]
set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
if {![llength $names]} {
  puts "ERROR: $::env(ECO_CORNER_NETS) names no net"
  exit 1
}

load_stage $::env(ECO_CORNER_STAGE)
lassign [eco_corner_nets $names [file rootname $::env(ECO_CORNER_OUT)].rpt] markers found
set handle [open $::env(ECO_CORNER_OUT) w]
puts $handle "markers $markers"
foreach name $found {
  puts $handle $name
}
close $handle

# Candidate threshold: route of the nets that the change added or changed, on
# the routed wires of every other net
source flow/openroad.tcl
source eco/eco_route.tcl
source eco/cand_min/settings.tcl

# Each attempt is a session of its own. The first routes the change's nets on
# eco_1_logic. Where it leaves markers, the next one routes the nets that they
# name on the first one's database, again with every other net held. A second
# incremental global route in one session gave guides that reach no pin
# (DRT-0218), which a fresh session does not.
set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 1}]
set drc_report [file join $report_dir eco_2_route_drc.rpt]
set route_report [file join $report_dir eco_2_route.txt]
if {$attempt == 1} {
  load_stage eco_1_logic
} else {
  load_stage eco_2_route
}
source flow/lory_bfd/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set block [ord::get_db_block]

# Pins of each signal net, in a block
proc pins_by_net {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins differ from the frozen database's: new nets, and old nets that
# lost or gained a pin
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db [file join $frozen_dir 6_final.odb]
set frozen_block [[$frozen_db getChip] getBlock]
set frozen_pins [pins_by_net $frozen_block]
set frozen_cells {}
foreach inst [$frozen_block getInsts] {
  dict set frozen_cells [$inst getName] 1
}
odb::dbDatabase_destroy $frozen_db

# Nets named by the router's markers
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $handle
  return $nets
}

set new_cells {}
if {$attempt == 1} {
  set changed {}
  dict for {name pins} [pins_by_net $block] {
    if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne $pins} {
      set net [$block findNet $name]
      if {[llength $pins] > 1} {
        lappend changed $net
      } else {
        # A net left with one pin has no route to make
        eco_destroy_wires [list $net]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  puts "eco_route: [llength $changed] nets with new or changed pins"
} else {
  set changed [marker_nets $drc_report]
  puts "eco_route: attempt $attempt routes the [llength $changed] nets named by the markers"
}

# Guides for those nets from an incremental global route. The change was made
# in the logic stage's session, so each net is marked by taking one pin off it
# and back.
global_route -start_incremental
set marked {}
foreach net $changed {
  set name [$net getName]
  if {[dict exists $frozen_pins $name]} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend marked $net
  } else {
    # The global router ignores pin changes on a net that it has no guides for,
    # so a net that the change created is made again in this session.
    set copy [odb::dbNet_create $block ${name}_copy]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    lappend marked $copy
  }
}
set changed $marked

# Detailed route of those nets alone, every other wired net held
lassign [eco_route_held $changed $drc_report [list -droute_end_iter $route_iterations -drc_report_iter_step 1] \
  $new_cells] rerouted markers minutes wires_changed unwired
check_antennas -report_file [file join $report_dir eco_2_route_antennas.txt]

set faults [concat [check_macros] [check_supplies]]
if {$markers && $attempt == $route_attempts} {
  lappend faults "detailed route left $markers violations after $attempt attempts"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend faults "net [$net getName] has no wire"
  }
}
stop_on_faults eco_2_route $faults
save_stage eco_2_route

if {$attempt == 1} {
  set report [open $route_report w]
  puts $report "eco_2_route: route of the change's nets on eco_1_logic, every other net held"
  puts $report "attempt  nets routed  rerouted  markers  minutes  nets with a new or changed wire"
} else {
  set report [open $route_report a]
}
puts $report [format "%7d %12d %9d %8d %8.1f %8d" $attempt [llength $changed] $rerouted $markers $minutes $wires_changed]
close $report
puts [exec cat $route_report]

# The next attempt runs only where this one left markers.
set done [file join $out_dir eco_2_route.done]
file delete $done
if {!$markers} {
  close [open $done w]
}

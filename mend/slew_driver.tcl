# Signal nets over their slew limit at FF, on the routed database
#
# A buffer that the placement stage added drives a net of 63 loads and about
# 224 um of wire, mostly on M3, and its farthest loads see 320.3 ps at FF
# against the cells' limit of 320 ps (run m11; 318 to 320 ps in run m6 on the
# same wire). The ECO stage's flavour pass makes such a driver SLVT and no
# more, and the wire, not the driver, sets most of the edge. Here each buffer
# that drives a load pin over its limit at FF, on the route's extraction, is
# made BUFx16f of its own flavour (BUFx10 SLVT to BUFx16f SLVT took those
# loads from 320.3 to 313.7 ps). The larger cell is placed in the free sites
# of its row so that every point where the output net's wire lands on the old
# output pin lies on the new one, at the same offset from the cell's inner
# shapes, and the output net keeps its wire. Only the input net, whose pin
# moves, is routed again, with every other net held, and its name goes to
# mend/corner_guard.tcl.
source flow/openroad.tcl
source flow/eco_common.tcl
source eco/eco_route.tcl

set slew_driver_cell BUFx16f

load_stage 5_edit
source flow/lory_bfd/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_file [file join $report_dir 5_edit_slew.txt]
set nets_file [file join $report_dir 5_edit_slew_nets.txt]
file delete $nets_file
set report [open $report_file w]
puts $report "5_edit: drivers of signal nets over their slew limit at FF made $slew_driver_cell"

set_parasitics_estimate
read_extracted [file join $out_dir 5_route.spef]
set ::clock_tree_built 1
read_constraints

set text [report_text {report_check_types -scenes fast -max_slew -violators -no_line_splits}]
set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict lappend drivers [[$net getFirstOutput] getInst] $name
}
puts $report "[dict size $drivers] drivers of nets with a load over its limit at FF"

# Points where a net's wire meets the given box, in the cell's own frame
proc wire_points_in {net box} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend points [list $x $y]
      }
    }
  }
  return [lsort -unique $points]
}

# M1 rectangles of a master's pin, in the master's frame
proc pin_rects {master pin} {
  set rects {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rects
}

proc on_rects {x y rects inset} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 + $inset && $x <= $x1 - $inset && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set faults {}
set resized {}
global_route -start_incremental
dict for {inst pins} $drivers {
  set old [$inst getMaster]
  if {![regexp {^BUFx\w+_ASAP7_75t_(\w+)$} [$old getName] -> flavour] || [$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] ([$old getName], [$inst getOrient]) drives [join $pins {, }] over the limit and is not a buffer this script resizes"
    continue
  }
  set new [$db findMaster ${slew_driver_cell}_ASAP7_75t_$flavour]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]

  # Output wire's points on the old cell, relative to its origin; each must
  # lie on the new output pin, with the same old-pin-to-inner-shape layout.
  set points {}
  foreach point [wire_points_in $output $box] {
    lassign $point px py
    lappend points [list [expr {$px - $x}] [expr {$py - $y}]]
  }

  # Free span of the row around the cell
  set left [[$block getCoreArea] xMin]
  set right [[$block getCoreArea] xMax]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin])}]
    } else {
      set left $right
    }
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [$new getWidth]
  set old_rects [pin_rects $old Y]
  set new_rects [pin_rects $new Y]
  set inset [expr {round(0.018 * $dbu)}]
  set chosen ""
  for {set shift [expr {-($width - [$old getWidth])}]} {$shift <= 0} {incr shift $site} {
    set new_x [expr {$x + $shift}]
    if {$new_x < $left || $new_x + $width > $right} {
      continue
    }
    set fits 1
    foreach point $points {
      lassign $point px py
      if {[on_rects $px $py $old_rects 0] && ![on_rects [expr {$px - $shift}] $py $new_rects $inset]} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $shift
      break
    }
  }
  if {$chosen eq ""} {
    lappend faults "[$inst getName]: no place in its row where ${slew_driver_cell} keeps the output wire on its pin"
    continue
  }
  $inst swapMaster $new
  $inst setLocation [expr {$x + $chosen}] $y
  $inst setPlacementStatus PLACED
  lappend resized [list $inst $old $chosen $input $pins]
}

set rerouted {}
foreach entry $resized {
  lassign $entry inst old shift input pins
  lappend rerouted $input
}
if {[llength $rerouted]} {
  lassign [eco_route_held $rerouted [file join $report_dir 5_edit_slew_drc.rpt] \
    [list -droute_end_iter 24 -drc_report_iter_step 1]] count markers minutes wires_changed unwired
  set handle [open $nets_file w]
  foreach net $::eco_rerouted_nets {
    puts $handle [$net getName]
  }
  close $handle
  puts $report [format "%d nets rerouted, %d with a new or changed wire, %d markers, %.1f min" \
    $count $wires_changed $markers $minutes]
  if {$markers} {
    lappend faults "the route of the resized drivers' inputs left $markers markers"
  }
  if {$unwired} {
    lappend faults "$unwired nets have no wire"
  }
} else {
  global_route -end_incremental
}

# Loads still over the limit at FF, with the new drivers on the route's wires
set text [report_text {report_check_types -scenes fast -max_slew -violators -no_line_splits}]
set left_over {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    lappend left_over $name
  }
}
foreach entry $resized {
  lassign $entry inst old shift input pins
  puts $report [format "%s: %s to %s, %+.3f um, input net %s routed again; %d loads over the limit before" \
    [$inst getName] [$old getName] [[$inst getMaster] getName] [expr {$shift / double($dbu)}] [$input getName] \
    [llength $pins]]
}
puts $report "[llength $left_over] loads over the limit at FF after: [join $left_over {, }]"
if {[llength $left_over]} {
  lappend faults "[llength $left_over] loads still over their slew limit at FF"
}
close $report
puts [exec cat $report_file]

check_antennas -report_file [file join $report_dir 5_edit_slew_antennas.txt]
check_placement -verbose
stop_on_faults edit_slew [concat $faults [check_macros] [check_supplies]]
save_stage 5_edit

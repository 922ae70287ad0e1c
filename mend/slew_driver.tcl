# Signal nets over their slew limit at FF, on the routed database
#
# A buffer that the placement stage added drives a net of 63 loads and about
# 224 um of wire, mostly on M3, and its farthest loads see 320.3 ps at FF
# against the cells' limit of 320 ps (run m11; just under it in run m6 on the
# same wire). The ECO stage's flavour pass makes such a driver SLVT and no
# more, and the wire, not the driver, sets most of the edge. Here each buffer
# that drives a load pin over its limit at FF, on the route's extraction,
# takes the smallest larger buffer of its own flavour that fits the free
# sites of its row with every point where a wire lands on one of its pins
# still on the same pin, as far from the pin's ends as before and clear of
# the cell's other shapes. Both nets then keep their wires and nothing is
# routed again. (BUFx12 in place of BUFx10, with the SLVT flavour that the
# ECO stage gives, took those loads to 317.1 ps.) A first version moved the
# larger cell and routed its input net again with every other net held; the
# held output net came back with a changed wire and three corner spacing
# markers on it (run m12).
source flow/openroad.tcl
source flow/eco_common.tcl

# Larger buffers tried in turn, of the driver's own flavour
set slew_driver_cells {BUFx12 BUFx12f BUFx16f}

load_stage 5_edit
source flow/lory_bfd/clock.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_file [file join $report_dir 5_edit_slew.txt]
set report [open $report_file w]
puts $report "5_edit: drivers of signal nets over their slew limit at FF made larger in place"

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

# Clearance of a point from the x ends of the first rectangle that holds it,
# or -1 if none does
proc clearance_on {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [expr {min($x - $x0, $x1 - $x)}]
    }
  }
  return -1
}

# M1 rectangles of a master's other pins and obstructions
proc other_rects {master pin} {
  set rects {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $pin} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rects
}

# Whether the master at the shift keeps every wire point of the pins on them
proc keeps_wires {old new shift points inset} {
  foreach pin {A Y} {
    set old_rects [pin_rects $old $pin]
    set new_rects [pin_rects $new $pin]
    set others [other_rects $new $pin]
    foreach point [dict get $points $pin] {
      lassign $point px py
      set before [clearance_on $px $py $old_rects]
      if {$before < 0} {
        continue
      }
      set nx [expr {$px - $shift}]
      set after [clearance_on $nx $py $new_rects]
      if {$after < min($before, $inset)} {
        return 0
      }
      foreach rect $others {
        lassign $rect x0 y0 x1 y1
        if {$nx > $x0 - $inset && $nx < $x1 + $inset && $py > $y0 - $inset && $py < $y1 + $inset} {
          return 0
        }
      }
    }
  }
  return 1
}

# Which of the given load pins are over their limit at FF
proc over_limit {pins} {
  set text [report_text {report_check_types -scenes fast -max_slew -violators -no_line_splits}]
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && $name in $pins} {
      lappend over $name
    }
  }
  return $over
}

set faults {}
set resized {}
dict for {inst pins} $drivers {
  set old [$inst getMaster]
  if {![regexp {^BUFx\w+_ASAP7_75t_(\w+)$} [$old getName] -> flavour] || [$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] ([$old getName], [$inst getOrient]) drives [join $pins {, }] over the limit and is not a buffer this script resizes"
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]

  # Wire points on the old cell, relative to its origin, by pin
  set points {}
  foreach pin {A Y} {
    dict set points $pin {}
    foreach point [wire_points_in [[$inst findITerm $pin] getNet] $box] {
      lassign $point px py
      dict lappend points $pin [list [expr {$px - $x}] [expr {$py - $y}]]
    }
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
  set inset [expr {round(0.018 * $dbu)}]
  # The first larger buffer that keeps the wires and brings every load under
  # its limit; failing that, the last that keeps the wires, for the ECO
  # stage's flavour pass to finish.
  set chosen ""
  foreach cell $slew_driver_cells {
    set new [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$new eq "NULL" || [$new getWidth] <= [$old getWidth]} {
      continue
    }
    set width [$new getWidth]
    for {set shift 0} {$shift >= -($width - [$old getWidth])} {incr shift -$site} {
      if {$x + $shift < $left || $x + $shift + $width > $right} {
        continue
      }
      if {[keeps_wires $old $new $shift $points $inset]} {
        break
      }
    }
    if {$shift < -($width - [$old getWidth])} {
      continue
    }
    set chosen [list $new $shift]
    $inst swapMaster $new
    if {![llength [over_limit $pins]]} {
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $old
    lappend faults "[$inst getName]: no larger buffer fits its row with its wires kept on its pins"
    continue
  }
  lassign $chosen new shift
  $inst swapMaster $new
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus PLACED
  lappend resized [list $inst $old $shift $pins]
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
  lassign $entry inst old shift pins
  puts $report [format "%s: %s to %s, %+.3f um, no net routed again; %d loads over the limit before" \
    [$inst getName] [$old getName] [[$inst getMaster] getName] [expr {$shift / double($dbu)}] [llength $pins]]
}
puts $report "[llength $left_over] loads over the limit at FF after, at the drivers' own flavour, for the ECO stage's flavour pass: [join $left_over {, }]"
close $report
puts [exec cat $report_file]

check_placement -verbose
stop_on_faults edit_slew [concat $faults [check_macros] [check_supplies]]
save_stage 5_edit

# Incremental route of an engineering change on the routed database

proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Reroute the given nets. The caller has run global_route -start_incremental
# before the edit, so the incremental global route gives new guides to the
# nets that the edit touched.
proc eco_route {nets drc_report options} {
  eco_destroy_wires $nets
  global_route -end_incremental
  global_connect
  set before [eco_wire_digests]
  set start [clock seconds]
  detailed_route -output_drc $drc_report -verbose 1 {*}$options
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set markers [drt::detailed_route_num_drvs]
  set changed [eco_changed_nets $before [eco_wire_digests]]
  puts [format "eco_route: %d nets rerouted, %d nets with a new or changed wire, %d markers, %.1f min" \
    [llength $nets] $changed $markers $minutes]
  return [list [llength $nets] $markers $minutes $changed]
}

# Held nets
# On a routed block the router assigns tracks to every net and works over the
# whole die in its first iterations, whatever the change, and it reads kept
# wires back with gaps between the via enclosures of one net. So every net
# that keeps its wire is held for the route: it becomes special, with its wire
# copied into special boxes, which the router reads exactly and never moves.

# The decoder gives no patch rectangle through Tcl, so the router's patches
# are read from a DEF of the block.
proc eco_read_patches {def_file} {
  set ::eco_patches {}
  write_def $def_file
  set handle [open $def_file]
  set in_nets 0
  set net ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> net]} {
      dict set ::eco_patches $net {}
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y x0 y0 x1 y1]} {
      dict lappend ::eco_patches $net [list $layer $x $y $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  file delete $def_file
}

proc eco_hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            set xl [expr {min($x0, $x)}]
            set xh [expr {max($x0, $x)}]
            set extension_low [expr {$x0 < $x ? $extension0 : $extension}]
            set extension_high [expr {$x0 < $x ? $extension : $extension0}]
            odb::dbSBox_create $special $layer [expr {$xl - $extension_low}] [expr {$y - $half}] \
              [expr {$xh + $extension_high}] [expr {$y + $half}] NONE
          } else {
            set yl [expr {min($y0, $y)}]
            set yh [expr {max($y0, $y)}]
            set extension_low [expr {$y0 < $y ? $extension0 : $extension}]
            set extension_high [expr {$y0 < $y ? $extension : $extension0}]
            odb::dbSBox_create $special $layer [expr {$x - $half}] [expr {$yl - $extension_low}] \
              [expr {$x + $half}] [expr {$yh + $extension_high}] NONE
          }
        }
        set previous [list $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lassign $previous x y
        set via [$decoder getTechVia]
        odb::dbSBox_create $special $via $x $y NONE
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
      } \
      $odb::dbWireDecoder_VIA {
        lassign $previous x y
        set via [$decoder getVia]
        odb::dbSBox_create $special $via $x $y NONE
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
      } \
      default {}
  }
  foreach patch [dict get $::eco_patches [$net getName]] {
    lassign $patch layer_name x y x0 y0 x1 y1
    odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer_name] [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}] NONE
  }

  # The router reads the guides of special nets too and stops on them
  # (DRT-0218), so they are kept aside until the net is released.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set ::eco_guides([$net getName]) $guides
  $net clearGuides

  # The router's write-back destroys the wire of every net that it did not
  # route, special nets included, so the wire is detached for the route.
  $wire detach
  set ::eco_wires([$net getName]) $wire

  # The router's write-back of access points crashes on signal pins of special
  # nets (signal 11 in updateDbAccessPoints), so the cell pins leave the net for
  # the route and rejoin it after. Ports stay, since a port without a net
  # crashes the router's reader.
  set ::eco_dont_touch([$net getName]) [$net isDoNotTouch]
  $net setDoNotTouch 0
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms $iterm
    $iterm disconnect
  }
  set ::eco_terms([$net getName]) $terms
  $net setSpecial
  return 1
}

proc eco_release_net {net} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $::eco_wires([$net getName]) attach $net
  unset ::eco_wires([$net getName])
  foreach term $::eco_terms([$net getName]) {
    $term connect $net
  }
  unset ::eco_terms([$net getName])
  $net setDoNotTouch $::eco_dont_touch([$net getName])
  foreach guide $::eco_guides([$net getName]) {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
  unset ::eco_guides([$net getName])
}

# Wire length and size of every signal net, to count the nets that a route changed
proc eco_wire_digests {} {
  set digests {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set digests [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $digests
}

proc eco_changed_nets {before after} {
  set changed 0
  dict for {name digest} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $digest} {
      incr changed
    }
  }
  dict for {name digest} $before {
    if {![dict exists $after $name]} {
      incr changed
    }
  }
  return $changed
}

# Held nets whose M1, V1, M2 or V2 shapes lie over one of the given cells
proc eco_held_over_cells {held insts} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  foreach net $held {
    foreach special [$net getSWires] {
      foreach shape [$special getWires] {
        if {[$shape isVia]} {
          set layer [[$shape getTechVia] getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni {M1 M2}} {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            lappend found $net
            break
          }
        }
        if {[lindex $found end] eq $net} {
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Reroute the given nets with every other wired net held. Held nets with pin
# level shapes over a new cell are rerouted as well, since a held M2 wire over
# a new pin left a short that no iteration could mend.
proc eco_route_held {nets drc_report options {new_cells {}}} {
  global report_dir
  eco_destroy_wires $nets
  set rerouted [llength $nets]
  global_route -end_incremental
  global_connect
  set before [eco_wire_digests]
  eco_read_patches [file join $report_dir eco_patches.def]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      eco_hold_net $net
      lappend held $net
    }
  }
  set over [eco_held_over_cells $held $new_cells]
  foreach net $over {
    eco_release_net $net
    eco_destroy_wires [list $net]
    set held [lsearch -all -inline -not -exact $held $net]
  }
  incr rerouted [llength $over]
  set ::eco_rerouted_nets [concat $nets $over]
  puts "eco_route: [llength $held] nets held, [llength $over] over the new cells rerouted as well"

  set start [clock seconds]
  detailed_route -output_drc $drc_report -verbose 1 {*}$options
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set markers [drt::detailed_route_num_drvs]

  foreach net $held {
    eco_release_net $net
  }
  set changed [eco_changed_nets $before [eco_wire_digests]]
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      puts "eco_route: net [$net getName] has no wire"
      incr unwired
    }
  }
  puts [format "eco_route: %d nets rerouted, %d nets with a new or changed wire, %d without a wire, %d markers, %.1f min" \
    $rerouted $changed $unwired $markers $minutes]
  return [list $rerouted $markers $minutes $changed $unwired]
}

# Corner spacing against held nets
# The router keeps its new wires to corner spacing against wires of its own
# nets, but not against the held nets, which it reads as special wiring: the
# clock gate resize of run m5 left 6 corner spacing markers, each between a
# rerouted net and a held one. The router's checker finds them on a block read
# afresh, over the rerouted nets' wires. Run after a detailed route in the
# same session, it reads the router's own copy, with the held nets still
# special, and found none; run before one, the route started from that copy
# and began with 241,000 violations. So the check has a session of its own
# (eco_corner_check.tcl), which neither routes nor saves. Routing the nets on
# both sides of m5's markers again, with the rest held, left 6 markers on new
# neighbours, so a held route is only checked here, not mended.
proc eco_corner_nets {names report_file} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_corner_nets: no net $name"
    }
    lappend nets $net
  }
  set xl {}
  set yl {}
  set xh {}
  set yh {}
  # The window spans the nets' route guides and pins, which hold their wires
  # (a wire's own box is not readable from Tcl)
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "eco_corner_nets: net [$net getName] has no wire"
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    lappend boxes [$net getTermBBox]
    foreach box $boxes {
      lappend xl [$box xMin]
      lappend yl [$box yMin]
      lappend xh [$box xMax]
      lappend yh [$box yMax]
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set window [list [expr {[tcl::mathfunc::min {*}$xl] - $margin}] [expr {[tcl::mathfunc::min {*}$yl] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xh] + $margin}] [expr {[tcl::mathfunc::max {*}$yh] + $margin}]]
  file delete $report_file
  drt::check_drc -box $window -output_file $report_file -marker_name eco_corner
  odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_corner]
  if {![file exists $report_file]} {
    error "eco_corner_nets: the checker wrote no report"
  }

  # Each marker is a 'violation type' line, then its sources and its box
  set found {}
  set markers 0
  set handle [open $report_file]
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      if {$type ne "Corner Spacing"} {
        continue
      }
      set marker_nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend marker_nets $name
        }
      }
      set ours 0
      foreach name $marker_nets {
        if {$name in $names} {
          set ours 1
        }
      }
      if {$ours} {
        incr markers
        lappend found {*}$marker_nets
      }
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      close $handle
      error "eco_corner_nets: unread line in $report_file: $line"
    }
  }
  close $handle
  set found [lsort -unique $found]
  puts [format "eco_corner_nets: %d corner spacing markers on %d rerouted nets, %d nets on them" \
    $markers [llength $nets] [llength $found]]
  return [list $markers $found]
}

# Fill
# Every free site of the final database holds fill, so a new cell goes on a
# run of fill cells near its wanted location, and only the fill under it is
# removed.
set ::eco_fill_count 0

proc eco_is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Fill under a cell already placed by eco_place_on_fill
set ::eco_claimed {}

proc eco_claimed {fill} {
  set box [$fill getBBox]
  foreach claimed $::eco_claimed {
    lassign $claimed x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

proc eco_place_on_fill {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach fill [$block getInsts] {
    if {[eco_is_fill $fill] && ![eco_claimed $fill]} {
      set box [$fill getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$fill getOrient]]
    }
  }
  set best {}
  set best_distance 1e12
  dict for {row_y cells} $rows {
    set row_distance [expr {abs($row_y - $y)}]
    if {$row_distance >= $best_distance} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell start end orient
      if {$run_end ne $start} {
        set run_start $start
      }
      set run_end $end
      if {$run_end - $run_start >= $width} {
        set distance [expr {$row_distance + abs($run_start - $x)}]
        if {$distance < $best_distance} {
          set best [list $run_start $row_y $orient]
          set best_distance $distance
        }
      }
    }
  }

  # The cell takes the orientation of the fill that it replaces. The location
  # is the lower left corner of the placed cell, not its origin, which lies
  # elsewhere in a flipped row.
  lassign $best place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lappend ::eco_claimed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return [list $place_x $place_y [$inst getOrient]]
}

# Replaces the fill under the given cells. The sites that the cells leave free
# take fill of the new cell's own flavour, so that no implant sliver forms.
# The new fill is created before the old is destroyed. Cells created after a
# destroy (by filler_placement as well) gave a block that could not be read
# back (ODB assertion on an MTerm index).
proc eco_remove_fill_under {insts} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set doomed {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach fill [$block getInsts] {
      if {![eco_is_fill $fill]} {
        continue
      }
      set fill_box [$fill getBBox]
      if {[$fill_box xMin] < [$box xMax] && [$fill_box xMax] > [$box xMin] && [$fill_box yMin] < [$box yMax] \
        && [$fill_box yMax] > [$box yMin]} {
        dict set doomed $fill $inst
      }
    }
  }

  dict for {fill inst} $doomed {
    set fill_box [$fill getBBox]
    set box [$inst getBBox]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    foreach {start end} [list [$fill_box xMin] [$box xMin] [$box xMax] [$fill_box xMax]] {
      set x $start
      while {$x < $end} {
        set cell [expr {$end - $x >= 2 * $site_width ? "FILLER" : "FILLERxp5"}]
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        set name ECO_FILL_[incr ::eco_fill_count]
        set new_fill [odb::dbInst_create $block $master $name]
        $new_fill setOrient [$fill getOrient]
        $new_fill setLocation $x [$fill_box yMin]
        $new_fill setPlacementStatus LOCKED
        incr x [$master getWidth]
      }
    }
  }
  dict for {fill inst} $doomed {
    odb::dbInst_destroy $fill
  }
  global_connect
  return [dict size $doomed]
}

# Pins of every signal net, to find the nets that an edit changed
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_changed_pin_nets {before after} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

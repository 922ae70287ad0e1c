# Holds the flow's settings and the placed design to the floorplan and scan targets.
# Run from the repository root: openroad -no_init -exit scripts/check_floorplan.tcl
# FLOW_OUT names the build folder, and FLOORPLAN_EDIT a script applied to the
# placed design before the checks (tests/cases/floorplan_faults.tcl spoils it).
# FLOORPLAN_DB and FLOORPLAN_START name other placed and floorplan databases,
# such as an engineering change's final database.
source flow/openroad.tcl
source flow/scan.tcl

set failures 0
proc fail {kind message} {
  global failures
  incr failures
  puts "FAIL $kind: $message"
}
proc pass {kind message} {
  puts "pass $kind: $message"
}

set target_utilization 0.53
set utilization_tolerance 0.01
set pin_sides {
  pil_* west
  rpt_* east
  ahb_* north
  fab_clk north
  fab_rst_n north
  core_clk south
  core_rst_n south
  scan_* south
}

read_libraries
set placed_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : [file join $out_dir 3_place.odb]}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_START)] ? $::env(FLOORPLAN_START) : [file join $out_dir 2_floorplan.odb]}]
read_db $placed_db
if {[info exists ::env(FLOORPLAN_EDIT)]} {
  source $::env(FLOORPLAN_EDIT)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Settings
if {abs($core_utilization - $target_utilization) > 1e-6} {
  fail utilization "the flow starts at $core_utilization, not $target_utilization"
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set signal_top [lsearch $layer_order $signal_layer_max]
set signal_bottom [lsearch $layer_order $signal_layer_min]
if {$signal_bottom < 0 || $signal_top != 6} {
  fail layers "signals route on $signal_layer_min to $signal_layer_max, not up to M7"
} else {
  pass layers "signals on $signal_layer_min to $signal_layer_max"
}
if {$power_layers ne {M8 M9}} {
  fail layers "power layers are $power_layers, not M8 M9"
}
if {$scan_chains != 8} {
  fail chain "the flow stitches $scan_chains chains, not 8"
}

# Starting utilization and outline, on the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set core [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start_utilization [expr {$used / $core_area}]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization [format "starting utilization %.2f%%" [expr {100 * $start_utilization}]]
} else {
  pass utilization [format "starting utilization %.2f%%" [expr {100 * $start_utilization}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 2.0) > 0.05} {
  fail outline [format "core is %.2f:1" $ratio]
} else {
  pass outline [format "core %.1f x %.1f um, %.3f:1, long side west to east" \
    [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] $ratio]
}

# Pin sides
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  set side unplaced
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  if {$side ne $expected} {
    fail pin_side "$name is on the $side side, not $expected"
    incr misplaced
  }
}
if {!$misplaced} {
  pass pin_side "[llength [$block getBTerms]] pins on their sides"
}

# Macro orientation and keep-outs
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($macro_halo * $units)}]
set macro_boxes {}
set turned 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set north [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle}]
  set allowed [expr {$north ? {R0 MY} : {MX R180}}]
  if {$orientation ni $allowed} {
    incr turned
    fail orientation "[$inst getName] is $orientation in the [expr {$north ? "north" : "south"}] row, not [join $allowed /]"
  }
  lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {!$turned} {
  pass orientation "[llength $macro_boxes] macros face the middle band"
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail halo "[$inst getName] lies within $macro_halo um of $name"
      }
    }
  }
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr rows_inside
      if {$rows_inside <= 3} {
        fail halo "row [$row getName] enters the keep-out of $name"
      }
    }
  }
}
if {$rows_inside > 3} {
  fail halo "$rows_inside rows enter the keep-outs in all"
}
if {$intruders > 5} {
  fail halo "$intruders cells within the keep-outs in all"
} elseif {!$intruders} {
  pass halo "no cell within $macro_halo um of a macro"
}

# Supply layers and signal pins
foreach net {VDD VSS} {
  set found {}
  set dbnet [$block findNet $net]
  foreach swire [$dbnet getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set found [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $found $layer]} {
      fail layers "$net has no straps on $layer"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set index [lsearch $layer_order $layer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          fail layers "supply pin [$bterm getName] is on $layer"
        }
      } elseif {$index > $signal_top} {
        fail layers "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}

# Scan chains
# Chain elements and scan outputs fed by a net, through repair buffers
proc chain_loads {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend found [list inst $inst]
    } elseif {[string match BUF* $master] && $depth < 16} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail chain "$plain_flops flops have no scan input"
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail chain "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set elements {}
  set ended 0
  while {$net ne "NULL" && [llength $elements] < 100000} {
    set loads [chain_loads $net]
    if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0} {
      set ended 1
      break
    }
    set next [lsearch -all -inline -index 0 $loads inst]
    if {[llength $next] != 1} {
      fail chain "chain $chain forks or breaks after [llength $elements] elements at net [$net getName]"
      break
    }
    set inst [lindex $next 0 1]
    lappend elements $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
  }
  if {!$ended} {
    fail chain "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  set flops [llength [lsearch -all -inline -glob [lmap inst $elements {[$inst getMaster] getName}] SDFH*]]
  incr chained $flops
  lappend lengths $flops
  set last [lindex $elements end]
  if {[string match *.stage1* [$last getName]]} {
    fail chain "chain $chain ends on the synchronizer stage [$last getName]"
  }
  foreach inst $elements {
    if {[string match *.stage1* [$inst getName]]} {
      set following [lindex $elements [expr {[lsearch $elements $inst] + 1}]]
      if {$following eq "" || [$following getName] ne [string map {.stage1 .stage2} [$inst getName]]} {
        fail chain "[$inst getName] is not followed by its own second stage"
      }
    }
  }
  if {$chain == 7} {
    set seen_core 0
    set lockup 0
    foreach inst $elements {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        if {$seen_core} {
          fail chain "the lockup latch of chain 7 follows core flops"
        }
        set lockup 1
        continue
      }
      set source [clock_source [$inst findITerm CLK]]
      if {$source eq $fabric_clock && ($lockup || $seen_core)} {
        fail chain "fabric flop [$inst getName] is not at the head of chain 7"
      }
      if {$source ne $fabric_clock} {
        set seen_core 1
      }
    }
    if {!$lockup} {
      fail chain "chain 7 has no lockup latch after its fabric flops"
    }
  }
}
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    fail chain "chain lengths $lengths differ by $spread"
  }
}
if {$chained != $scan_flops} {
  fail chain "$chained of $scan_flops scan flops are on a chain"
} else {
  pass chain "8 chains of $lengths flops hold all $scan_flops scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"

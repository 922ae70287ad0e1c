# Leaf clock gates moved to their loads' median on the placed database, before
# the tree: tried for release 1.2.1 and not in the build
#
# Run m9 (PLACE_SCRIPTS=mend/gate_place.tcl GATE_MOVE_SCOPE=banks_clk, to
# global route) and run m10 (GATE_MOVE_SCOPE=all, stopped after the clock
# stage), each with the clock stage's resize left out. With the
# pilot banks' gates moved, the tree builder still put each gate's first
# buffer 23 to 27 um away, at the middle of the loads' bounding box, so the
# gates' output nets stayed as long; on placement estimates skew at SS was
# 68.7 ps, insertion 348.4 ps and the port-register spread 25.2 ps (target
# 25), with flops of another gate moved onto upper tree nets. Applied to every
# leaf gate, the rule moved the ingress port gate 67 um to the die's west edge,
# and skew at SS rose to 177.6 ps. The clock stage's gate_beside_buffer.tcl
# replaced it.
source flow/openroad.tcl
source flow/lory_bfd/clock.tcl

# Distance from a gate's output pin to its loads' median beyond which the gate
# moves, um. The root gates stay in their row at the clock entry.
set gate_move_reach 15.0
# all, or the net of the root gate whose leaf gates move
set gate_move_scope [expr {[info exists ::env(GATE_MOVE_SCOPE)] ? $::env(GATE_MOVE_SCOPE) : "all"}]

load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file [file join $report_dir 3_place_gates.txt]
set report [open $report_file w]
puts $report "3_place: leaf clock gates moved to their loads' median (scope $gate_move_scope, reach $gate_move_reach um)"

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set moved {}
set faults {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $root_gates} {
    continue
  }
  if {$gate_move_scope ne "all" && [[[$inst findITerm CLK] getNet] getName] ne $gate_move_scope} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [inst_pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  lassign [inst_pin_location $output] pin_x pin_y
  set target_x [median $xs]
  set target_y [median $ys]
  set distance [expr {(abs($target_x - $pin_x) + abs($target_y - $pin_y)) / double($dbu)}]
  if {$distance <= $gate_move_reach} {
    continue
  }
  lassign [$inst getLocation] x y
  set new_x [expr {round($x + $target_x - $pin_x)}]
  set new_y [expr {round($y + $target_y - $pin_y)}]
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  lappend moved [list $inst $x $y $distance [llength $xs]]
}

# Only the moved gates are legalized
set locked {}
set moved_insts [lmap entry $moved {lindex $entry 0}]
foreach inst [$block getInsts] {
  if {$inst ni $moved_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach entry $moved {
  lassign $entry inst x y distance loads
  set output [$inst findITerm GCLK]
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [inst_pin_location $iterm] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  lassign [inst_pin_location $output] pin_x pin_y
  set after [expr {(abs([median $xs] - $pin_x) + abs([median $ys] - $pin_y)) / double($dbu)}]
  lassign [$inst getLocation] new_x new_y
  set enable [[$inst findITerm ENA] getNet]
  set driver [$enable getFirstOutput]
  set enable_reach 0.0
  if {$driver ne "NULL"} {
    lassign [inst_pin_location $driver] driver_x driver_y
    set enable_reach [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
  }
  puts $report [format "%-36s %3d loads on %-14s from %6.1f %6.1f to %6.1f %6.1f, loads' median %5.1f um away before, %4.1f after, enable driver %5.1f um away" \
    [$inst getName] $loads [[[$inst findITerm CLK] getNet] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $distance $after $enable_reach]
  if {$after > $gate_move_reach} {
    lappend faults "[$inst getName] legalized [format %.1f $after] um from its loads' median"
  }
}
puts $report "[llength $moved] gates moved"
close $report
puts [exec cat $report_file]
if {![llength $moved]} {
  lappend faults "no clock gate moved: the database is not the one this script was written for"
}

lappend faults {*}[check_macros] {*}[check_supplies]
stop_on_faults place_gates $faults
save_stage 3_place
write_def [file join $out_dir 3_place.def]

# Candidate threshold: the change's cells on the frozen final database, placed,
# clocked and stitched, before routing
source flow/openroad.tcl
source eco/cand_min/settings.tcl

read_libraries
read_db [file join $frozen_dir 6_final.odb]
set db [ord::get_db]
set block [ord::get_db_block]

# Fill out
# The fill goes back once the change is routed. Sign-off's frozen check does
# not count fill among the start cells.
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco_logic: $fill_count fill cells removed"

# Every cell of the frozen block keeps its place.
set frozen_cells {}
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_logic: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_logic: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell {name master} {
  global new_cells
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco_logic: cannot create $name ($master)"
  }
  lappend new_cells $cell
  return $cell
}

# Registers of the patched RTL, named as its synthesis names them
set new_cells {}
set flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend flops "u_regs.cand_min\\\[$bit\\\]_reg" threshold
}
lappend flops "u_regs.control_select\\\[15\\\]_reg" select "u_ctrl.sinr_eligible_reg" eligible
foreach {name group} $flops {
  set flop [new_cell $name $scan_flop]
  [$flop findITerm QN] connect [new_net eco_cand_min_[regsub -all {[^a-z0-9]+} [string range $name 0 end-4] _]_qn]
}
set gate [new_cell "u_regs.u_cand_min_gate.u_icg" $threshold_gate_cell]
set trunk [new_cell eco_cand_min_clock_trunk $threshold_trunk_cell]
set leaf [new_cell eco_cand_min_clock_leaf $threshold_leaf_cell]

# Added logic and its connections
proc eco_cell {name master} {
  global cells_of_patch
  lappend cells_of_patch [new_cell $name $master]
}

proc eco_join {cell pin inst_name inst_pin} {
  [[find_inst $cell] findITerm $pin] connect [pin_net $inst_name $inst_pin]
}

proc eco_net {cell pin net_name} {
  [[find_inst $cell] findITerm $pin] connect [new_net $net_name]
}

proc eco_drive {cell pin net_name} {
  eco_net $cell $pin $net_name
}

proc eco_move {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [new_net $net_name]
}

set cells_of_patch {}
source [file join $out_dir patch.tcl]
puts "eco_logic: [llength $cells_of_patch] logic cells from the patch"

# Clocks
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The threshold flops sit behind their own gate on the ungated branch. It is fed
# from the net that feeds the gate of the write_data flops beside them, and
# drives two buffers in a row as that gate does, so that the flops are clocked
# with their neighbours.
set stage [driver_of [pin_net "u_regs.write_data\\\[0\\\]_reg" CLK]]
for {set level 0} {$level < 4 && ![string match ICG* [[$stage getMaster] getName]]} {incr level} {
  set stage [driver_of [[$stage findITerm A] getNet]]
}
if {![string match ICG* [[$stage getMaster] getName]]} {
  error "eco_logic: no gate above the write_data flops"
}
set gate_parent [[$stage findITerm CLK] getNet]
[$gate findITerm CLK] connect $gate_parent
[$gate findITerm GCLK] connect [new_net eco_cand_min_gated_clock]
[$trunk findITerm A] connect [new_net eco_cand_min_gated_clock]
[$trunk findITerm Y] connect [new_net eco_cand_min_trunk_clock]
[$leaf findITerm A] connect [new_net eco_cand_min_trunk_clock]
[$leaf findITerm Y] connect [new_net eco_cand_min_clock]
foreach {name group} $flops {
  if {$group eq "threshold"} {
    [[find_inst $name] findITerm CLK] connect [new_net eco_cand_min_clock]
  }
}
puts "eco_logic: threshold gate fed from [$gate_parent getName], beside [$stage getName]"

# Placement
# Each new cell starts at the mean of the pins that it connects to, over a few
# rounds, since new cells also pull each other. Clock, scan and wide nets do
# not pull. The legalizer then moves only the new cells.
proc pin_xy {iterm} {
  return [inst_pin_location $iterm]
}

proc pulling_nets {cell} {
  global pull_pin_limit
  set nets {}
  foreach iterm [$cell getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {CLK SE SI}} {
      continue
    }
    if {[llength [$net getITerms]] <= $pull_pin_limit} {
      lappend nets $net
    }
  }
  return $nets
}

set position {}
foreach cell $new_cells {
  dict set position [$cell getName] {}
}
for {set round 0} {$round < $pull_rounds} {incr round} {
  set next {}
  foreach cell $new_cells {
    set name [$cell getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [pulling_nets $cell] {
      foreach iterm [$net getITerms] {
        set other [[$iterm getInst] getName]
        if {$other eq $name} {
          continue
        }
        if {[dict exists $position $other]} {
          set xy [dict get $position $other]
        } else {
          set xy [pin_xy $iterm]
        }
        if {[llength $xy]} {
          set sum_x [expr {$sum_x + [lindex $xy 0]}]
          set sum_y [expr {$sum_y + [lindex $xy 1]}]
          incr count
        }
      }
    }
    dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
  }
  set position $next
}

# The leaf buffer and the gate go to the middle of the threshold flops.
set sum_x 0.0
set sum_y 0.0
foreach {name group} $flops {
  if {$group eq "threshold"} {
    lassign [dict get $position $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
dict set position [$leaf getName] [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
dict set position [$gate getName] [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
dict set position [$trunk getName] [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]

foreach cell $new_cells {
  set xy [dict get $position [$cell getName]]
  if {![llength $xy]} {
    error "eco_logic: [$cell getName] connects to nothing placed"
  }
  $cell setLocation [expr {int([lindex $xy 0])}] [expr {int([lindex $xy 1])}]
  $cell setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nearest net of a kind to a cell, from the pins of frozen cells
proc cell_xy {cell} {
  set box [$cell getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {cell iterm} {
  lassign [pin_xy $iterm] x y
  lassign [cell_xy $cell] cell_x cell_y
  return [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
}

proc nearest_pin_net {cell insts pin} {
  set best {}
  set best_distance 1e18
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set d [distance $cell $iterm]
    if {$d < $best_distance} {
      set best_distance $d
      set best [$iterm getNet]
    }
  }
  return $best
}

# The decode flop joins the control_select flops' gated leaves, and the compare
# flop the ranking compare flops' leaves on the control clock.
set select_neighbours {}
set eligible_neighbours {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_regs.control_select*_reg} $name]} {
    lappend select_neighbours $inst
  }
  if {[regexp {^u_ctrl\.top_(above|ahead)} $name]} {
    lappend eligible_neighbours $inst
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set select_flop [find_inst "u_regs.control_select\\\[15\\\]_reg"]
set eligible_flop [find_inst "u_ctrl.sinr_eligible_reg"]
[$select_flop findITerm CLK] connect [nearest_pin_net $select_flop $select_neighbours CLK]
[$eligible_flop findITerm CLK] connect [nearest_pin_net $eligible_flop $eligible_neighbours CLK]
puts "eco_logic: decode flop on [[[$select_flop findITerm CLK] getNet] getName], compare flop on [[[$eligible_flop findITerm CLK] getNet] getName]"

# Scan enable from the nearest flop's copy of scan_en
foreach {name group} $flops {
  set flop [find_inst $name]
  [$flop findITerm SE] connect [nearest_pin_net $flop $scan_flops SE]
}
[$gate findITerm SE] connect [nearest_pin_net $gate $scan_flops SE]

# Scan chains
# The new flops are shared out one at a time to the shortest chain, so that the
# eight chains stay within one flop of each other. Each chain takes its share
# at the hop between two core flops that lies nearest to them, after the
# chain's lockup latch, so no new hop crosses between the clocks.
set chain_file [file join $frozen_dir reports scan_chains.txt]
set handle [open $chain_file]
set chain_text [read $handle]
close $handle
set members {}
set lengths {}
set chain_ports {}
foreach line [split $chain_text "\n"] {
  if {[regexp {^chain (\d+) length (\d+) in (\S+) out (\S+)} $line -> chain length in out]} {
    dict set members $chain {}
    dict set lengths $chain 0
    dict set chain_ports $chain [list $in $out]
  } elseif {[string trim $line] ne ""} {
    set member [string trim $line]
    dict lappend members $chain $member
    if {![string match scan_lockup* $member]} {
      dict incr lengths $chain
    }
  }
}
if {[dict size $members] != $scan_chains} {
  error "eco_logic: $chain_file lists [dict size $members] chains"
}

set share {}
foreach {name group} $flops {
  set shortest {}
  dict for {chain length} $lengths {
    if {$shortest eq {} || $length < [dict get $lengths $shortest]} {
      set shortest $chain
    }
  }
  dict incr lengths $shortest
  dict incr share $shortest
}

proc hop_xy {a b} {
  lassign [cell_xy [find_inst $a]] ax ay
  lassign [cell_xy [find_inst $b]] bx by
  return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

proc hops_of {chain_members} {
  set start 0
  set lockup [lsearch -glob $chain_members scan_lockup*]
  if {$lockup >= 0} {
    set start [expr {$lockup + 1}]
  }
  set hops {}
  for {set k $start} {$k < [llength $chain_members] - 1} {incr k} {
    set a [lindex $chain_members $k]
    set b [lindex $chain_members [expr {$k + 1}]]
    if {[[pin_net $b SI] getId] == [[pin_net $a QN] getId]} {
      lappend hops [list $a $b]
    }
  }
  return $hops
}

proc nearest_hop {hops x y} {
  set best {}
  set best_distance 1e18
  foreach hop $hops {
    lassign [hop_xy {*}$hop] hx hy
    set d [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best $hop
    }
  }
  return $best
}

set sum_x 0.0
set sum_y 0.0
foreach {name group} $flops {
  lassign [cell_xy [find_inst $name]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flop_count [expr {[llength $flops] / 2}]
set hop_of {}
dict for {chain count} $share {
  dict set hop_of $chain [nearest_hop [hops_of [dict get $members $chain]] \
    [expr {$sum_x / $flop_count}] [expr {$sum_y / $flop_count}]]
}

# Flops to chains, nearest pair first within each chain's share
set pairs {}
foreach {name group} $flops {
  lassign [cell_xy [find_inst $name]] x y
  dict for {chain hop} $hop_of {
    lassign [hop_xy {*}$hop] hx hy
    lappend pairs [list [expr {abs($hx - $x) + abs($hy - $y)}] $name $chain]
  }
}
set taken {}
set groups {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair d name chain
  if {[dict exists $taken $name] || [llength [dict get [dict merge [dict create $chain {}] $groups] $chain]] >= [dict get $share $chain]} {
    continue
  }
  dict set taken $name 1
  dict lappend groups $chain $name
}

set stitch_report {}
set hop_ends {}
dict for {chain group} $groups {
  set hop [nearest_hop [hops_of [dict get $members $chain]] {*}[cell_xy [find_inst [lindex $group 0]]]]
  lassign $hop first last

  # Nearest neighbour order from the hop's first flop
  set order {}
  set current [find_inst $first]
  set left $group
  while {[llength $left]} {
    set best {}
    set best_distance 1e18
    foreach name $left {
      lassign [cell_xy [find_inst $name]] x y
      lassign [cell_xy $current] cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $name
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set current [find_inst $best]
  }

  set tap [new_cell eco_cand_min_hop_tap_$chain $hop_tap_cell]
  [$tap findITerm A] connect [pin_net $first QN]
  [$tap findITerm Y] connect [new_net eco_cand_min_hop_tap_${chain}_net]
  lassign [pin_xy [[find_inst $first] findITerm QN]] tap_x tap_y
  $tap setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
  $tap setPlacementStatus PLACED
  set previous_net [new_net eco_cand_min_hop_tap_${chain}_net]
  foreach name $order {
    [[find_inst $name] findITerm SI] connect $previous_net
    lappend hop_ends [list $name $name SI]
    set previous_net [pin_net $name QN]
  }

  # The hop back to the chain leaves the last new flop through a buffer too,
  # and its delay cells, if any, go ahead of that buffer.
  set end_tap [new_cell eco_cand_min_hop_end_$chain $hop_tap_cell]
  [$end_tap findITerm A] connect $previous_net
  [$end_tap findITerm Y] connect [new_net eco_cand_min_hop_end_${chain}_net]
  lassign [pin_xy [[find_inst [lindex $order end]] findITerm QN]] tap_x tap_y
  $end_tap setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
  $end_tap setPlacementStatus PLACED
  set previous_net [new_net eco_cand_min_hop_end_${chain}_net]
  lappend hop_ends [list $last [$end_tap getName] A]
  set last_si [[find_inst $last] findITerm SI]
  $last_si disconnect
  $last_si connect $previous_net

  set chain_members [dict get $members $chain]
  set at [lsearch -exact $chain_members $first]
  dict set members $chain [linsert $chain_members [expr {$at + 1}] {*}$order]
  lappend stitch_report "chain $chain: [llength $order] flops between $first and $last"
}

# The table's header counts every element of a chain, lockup latch included,
# as the frozen flow's does.
file mkdir [file join $out_dir reports]
set handle [open [file join $out_dir reports scan_chains.txt] w]
dict for {chain chain_members} [lsort -integer -stride 2 -index 0 $members] {
  lassign [dict get $chain_ports $chain] in out
  puts $handle "chain $chain length [llength $chain_members] in $in out $out"
  foreach member $chain_members {
    puts $handle "  $member"
  }
}
close $handle

# Hold of the new scan hops
# A new hop can end at a flop clocked well after the one that launches it. Delay
# cells go on the hop's own branch, ahead of its scan input, until the fast
# corner leaves the margin. The new nets have no parasitics in this session, so
# the hold figures lean to the short side.
set_parasitics_estimate
foreach corner {slow fast} {
  read_spef -corner $corner [file join $frozen_dir 6_final.spef]
}
set ::clock_tree_built 1
read_constraints

proc legalize_new {} {
  global frozen_cells
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The hop taps stand on their flops' pins until here.
legalize_new

set delay_count 0
set hop_report {}
for {set round 0} {$round < $hop_rounds} {incr round} {
  set added 0
  foreach end $hop_ends {
    lassign $end name delayed_inst delayed_pin
    set pin [get_pins "[string map {\\ {}} $name]/SI"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $hop_hold_margin} {
      continue
    }
    set cells [expr {max(1, int(ceil(($hop_hold_margin - $slack) / $hop_cell_delay)))}]
    set iterm [[find_inst $delayed_inst] findITerm $delayed_pin]
    set net [$iterm getNet]
    $iterm disconnect
    lassign [pin_xy $iterm] x y
    for {set k 0} {$k < $cells} {incr k} {
      set cell [new_cell eco_cand_min_hop_delay_$delay_count $hop_delay_cell]
      [$cell findITerm A] connect $net
      set net [new_net eco_cand_min_hop_delay_${delay_count}_net]
      [$cell findITerm Y] connect $net
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
      $cell setPlacementStatus PLACED
      incr delay_count
    }
    $iterm connect $net
    lappend hop_report [format "round %d: %s/SI at %.1f ps, %d delay cells" $round $name $slack $cells]
    incr added $cells
  }
  if {!$added} {
    break
  }
  legalize_new
  global_connect
}
foreach end $hop_ends {
  set name [lindex $end 0]
  set slack [get_property [get_pins "[string map {\\ {}} $name]/SI"] slack_min]
  lappend hop_report [format "%s/SI hold %.1f ps" $name $slack]
}
check_placement -verbose

# Supplies and checks
global_connect
stop_on_faults eco_logic [concat [check_macros] [check_supplies]]
save_stage eco_1_logic

set masters {}
foreach cell $new_cells {
  dict incr masters [[$cell getMaster] getName]
}
set report [open [file join $report_dir eco_1_logic.txt] w]
puts $report "eco_1_logic: the change's cells on [file join $frozen_dir 6_final.odb]"
puts $report [format "%-34s %8d" "cells added" [llength $new_cells]]
puts $report [format "%-34s %8d" "  of them registers" $flop_count]
puts $report [format "%-34s %8d" "  of them logic from the patch" [llength $cells_of_patch]]
puts $report [format "%-34s %8d" "fill cells removed for now" $fill_count]
dict for {master count} [lsort -stride 2 $masters] {
  puts $report [format "  %-32s %8d" $master $count]
}
puts $report "threshold gate fed from [$gate_parent getName]"
foreach line $stitch_report {
  puts $report $line
}
puts $report "scan hop delay cells: $delay_count (estimate without the new nets' wires)"
foreach line $hop_report {
  puts $report "  $line"
}
close $report
puts [exec cat [file join $report_dir eco_1_logic.txt]]

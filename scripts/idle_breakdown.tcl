# Idle power by clock branch, by kind and by Vt flavour, TT, on the idle power check's windows
# Run from the repository root: openroad -no_init -exit scripts/idle_breakdown.tcl
# POWER_DB and POWER_SPEF as for scripts/idle_power.tcl, POWER_IDLE_VCD and
# POWER_LOAD_VCD the two dumps that the check leaves in its work folder, and
# POWER_EDIT an optional script applied to the design before timing.
source flow/common.tcl
source flow/lory_bfd/clock.tcl

proc stop {message} {
  puts "IDLE BREAKDOWN FAIL: $message"
  exit 1
}

# Inputs
foreach name {POWER_DB POWER_IDLE_VCD POWER_LOAD_VCD} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or not readable"
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "power_trace/bench/dut"}]

# Same corner, constraints and parasitics as the check
foreach file [liberty_files TT] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Clocks propagate through a built tree, so that its cells see their real edges
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clock_root] ne "NULL"}]
if {[info exists ::env(POWER_EDIT)] && $::env(POWER_EDIT) ne ""} {
  source $::env(POWER_EDIT)
  puts "EDIT $::env(POWER_EDIT)"
}
read_sdc $sdc_func
if {$spef ne ""} {
  read_spef $spef
  puts "PARASITICS spef $spef"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# Clock trees from both clock ports. Every cell and sink is labelled with the
# branch it hangs on (root buffer, ungated, fabric or a root gate) and with the
# nearest leaf gate above it, if any.
set branch {}
set leaf {}
set role {}
set stray 0
proc walk {net label leaf_gate} {
  global branch leaf role root_gates clock_root_name clock_ungated_name stray
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    set id [$inst getId]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      if {$name in $root_gates} {
        set inst_label $name
        set inst_leaf ""
        dict set role $id root_gate
      } else {
        set inst_label $label
        set inst_leaf $name
        dict set role $id leaf_gate
      }
      dict set branch $id $inst_label
      dict set leaf $id $leaf_gate
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {$name eq $clock_root_name} {
        set inst_label root
      } elseif {$name eq $clock_ungated_name} {
        set inst_label ungated
      } else {
        set inst_label $label
      }
      set inst_leaf $leaf_gate
      dict set role $id buffer
      dict set branch $id $inst_label
      dict set leaf $id $leaf_gate
      set output [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isBlock] || $pin eq "CLK"} {
      dict set role $id sink
      dict set branch $id $label
      dict set leaf $id $leaf_gate
      continue
    } else {
      incr stray
      continue
    }
    if {$output ne "NULL"} {
      walk $output $inst_label $inst_leaf
    }
  }
}
walk [$block findNet $clock_port] entry ""
walk [$block findNet $fabric_clock] fabric ""

# Power of every instance, idle window
read_vcd -scope $scope $::env(POWER_IDLE_VCD)
report_activity_annotation
set scene [sta::cmd_scene]

proc add {key value} {
  global sums
  if {[dict exists $sums $key]} {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  } else {
    dict set sums $key $value
  }
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return [dict get {L LVT R RVT SL SLVT} $vt]
  }
  return other
}

proc tally {} {
  global sums role branch leaf scene
  set sums {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    if {[$master isBlock]} {
      add macro [expr {$internal + $switching + $leakage}]
      continue
    }
    set id [$inst getId]
    set kind [expr {[dict exists $role $id] ? [dict get $role $id] : "logic"}]
    set tree [expr {$kind in {buffer root_gate leaf_gate}}]
    set vt [flavour [$master getName]]
    set group [expr {$tree ? "tree" : ([regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] ? "fill" : "rest")}]
    add cells [expr {$internal + $switching + $leakage}]
    add leak/$group/$vt $leakage
    add count/$group/$vt 1
    if {$tree} {
      add master/[$master getName]/count 1
      add master/[$master getName]/dynamic [expr {$internal + $switching}]
      add master/[$master getName]/leakage $leakage
    }
    if {$kind eq "logic"} {
      add kind/logic [expr {$internal + $switching}]
      continue
    }
    set label [dict get $branch $id]
    set below [expr {[dict get $leaf $id] ne "" || $kind eq "leaf_gate" ? "leaf" : "direct"}]
    if {$kind eq "sink"} {
      add kind/flop_clock $internal
      add kind/logic $switching
      add branch/$label/$below/flop $internal
      add flops/$label/$below 1
    } else {
      add kind/$kind [expr {$internal + $switching}]
      add branch/$label/$below/$kind [expr {$internal + $switching}]
      add branch/$label/$below/leakage $leakage
      add cells/$label/$kind 1
    }
  }
}

proc get {key} {
  global sums
  return [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
}

proc uw {value} {
  return [format %.1f [expr {$value * 1e6}]]
}

tally
set idle_cells [get cells]

# Cross-check against the design total, which the check uses
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set macro_total [get macro]
if {abs($idle_cells + $macro_total - $design_total) > 0.005 * $design_total} {
  stop [format "instances add up to %s uW, the design to %s uW" [uw [expr {$idle_cells + $macro_total}]] [uw $design_total]]
}

# Branch table
set labels [list root ungated {*}$root_gates fabric]
puts ""
puts "Idle power by clock branch: flops, buffers and leaf gates, then uW (\"in leaves\" is the switching in and below leaf gates)"
puts [format "%-24s %5s %5s %5s %8s %8s %8s %8s %9s %8s" branch flops bufs leaf buffers gates flops leakage \
  "in leaves" total]
set branch_sum 0.0
foreach label $labels {
  set flops [expr {int([get flops/$label/direct] + [get flops/$label/leaf])}]
  set leaf_gates [expr {int([get cells/$label/leaf_gate])}]
  set buffers [expr {[get branch/$label/direct/buffer] + [get branch/$label/leaf/buffer]}]
  set gates [expr {[get branch/$label/direct/root_gate] + [get branch/$label/leaf/leaf_gate]}]
  set flop_power [expr {[get branch/$label/direct/flop] + [get branch/$label/leaf/flop]}]
  set leakage [expr {[get branch/$label/direct/leakage] + [get branch/$label/leaf/leakage]}]
  set leaf_dynamic [expr {[get branch/$label/leaf/buffer] + [get branch/$label/leaf/leaf_gate] + [get branch/$label/leaf/flop]}]
  set total [expr {$buffers + $gates + $flop_power + $leakage}]
  set branch_sum [expr {$branch_sum + $total}]
  puts [format "%-24s %5d %5d %5d %8s %8s %8s %8s %9s %8s" $label $flops [expr {int([get cells/$label/buffer])}] \
    $leaf_gates [uw $buffers] [uw $gates] \
    [uw $flop_power] [uw $leakage] [uw $leaf_dynamic] [uw $total]]
}
puts [format "%-24s %5s %5s %5s %8s %8s %8s %8s %9s %8s" "clock trees" "" "" "" "" "" "" "" "" [uw $branch_sum]]
puts "Tree cells off any branch: [expr {[dict size $role] - [dict size $branch]}], other loads on clock nets: $stray"

# Kind table
set tree_leakage 0.0
set rest_leakage 0.0
foreach vt {LVT RVT SLVT other} {
  set tree_leakage [expr {$tree_leakage + [get leak/tree/$vt]}]
  set rest_leakage [expr {$rest_leakage + [get leak/rest/$vt] + [get leak/fill/$vt]}]
}
puts ""
puts "Idle power by kind, uW"
foreach {title key} {"tree buffers, switching" kind/buffer "root gates, switching" kind/root_gate
  "leaf gates, switching" kind/leaf_gate "flop clock pins, internal" kind/flop_clock
  "timers and other logic, switching" kind/logic} {
  puts [format "%-36s %8s %5.1f%%" $title [uw [get $key]] [expr {100 * [get $key] / $idle_cells}]]
}
puts [format "%-36s %8s %5.1f%%" "leakage, clock-tree cells" [uw $tree_leakage] [expr {100 * $tree_leakage / $idle_cells}]]
puts [format "%-36s %8s %5.1f%%" "leakage, other cells" [uw $rest_leakage] [expr {100 * $rest_leakage / $idle_cells}]]
puts [format "%-36s %8s" "standard cells" [uw $idle_cells]]

puts ""
puts "Idle leakage by Vt flavour, uW (cells)"
puts [format "%-8s %18s %18s %18s" flavour "clock tree" "logic and flops" "fill, tap, decap"]
foreach vt {LVT RVT SLVT other} {
  set line [format %-8s $vt]
  foreach group {tree rest fill} {
    append line [format " %10s (%5d)" [uw [get leak/$group/$vt]] [expr {int([get count/$group/$vt])}]]
  }
  puts $line
}

puts ""
puts "Clock-tree cells by master, idle uW"
puts [format "%-24s %6s %9s %9s" master cells dynamic leakage]
foreach key [lsort [dict keys $sums master/*/count]] {
  set name [lindex [split $key /] 1]
  puts [format "%-24s %6d %9s %9s" $name [expr {int([get $key])}] [uw [get master/$name/dynamic]] \
    [uw [get master/$name/leakage]]]
}

# Full load, for the ratio
read_vcd -scope $scope $::env(POWER_LOAD_VCD)
report_activity_annotation
tally
set load_cells [get cells]
puts ""
puts [format "IDLE BREAKDOWN: idle %s uW, full load %s uW, standard cells, idle %.2f%% of full load" \
  [uw $idle_cells] [uw $load_cells] [expr {100 * $idle_cells / $load_cells}]]

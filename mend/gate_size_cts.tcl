# Weak clock gates on long wires, in the clock stage: run m6's edit, not in the
# build since gate_beside_buffer.tcl took its place (it runs at 1a3e67e)
#
# The clock stage sizes every leaf gate ICGx2 before the tree is built. In
# this run two ICGx2 gates of the pilot banks' branch sit about 26 um from the
# one buffer each drives, and their subtrees (the write buffer's data flops)
# end last at SS, past the skew and insertion limits (run m2: 91.9 ps of skew,
# 363.1 ps of insertion). Only these two are made ICGx5 (0.16 um wider):
# applied to every gate with a load 15 um away, the rule took 40 gates. Run m5
# resized them on the routed database and routed their nets again with every
# other net held, which left 6 corner spacing markers against the held wires;
# here they are resized after the tree is built and before any route, so the
# block's own global and detailed routes wire them. Each is legalized with
# every other cell locked.
source flow/openroad.tcl

# Gate and its flavour once resized. clock_gate_7's buffer sits on the
# shorter wire, so at its own flavour its subtree came 65 ps ahead of
# clock_gate_11's at FF, and scan hops from one to the other missed hold by up
# to 5.1 ps (run m4). Its slowest flavour narrows that.
set gates {clock_gate_11 SL clock_gate_7 R}
set gate_reach 15.0
set gate_master ICGx5

load_stage 4_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $report_dir 4_cts_gates.txt] w]
puts $report "4_cts: clock gates on long wires made $gate_master"

proc pin_distance {a b} {
  lassign [inst_pin_location $a] ax ay
  lassign [inst_pin_location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set resized {}
foreach {name flavour} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: no clock gate $name"
    exit 1
  }
  set master [[$inst getMaster] getName]
  set output [$inst findITerm GCLK]
  set reach 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set reach [expr {max($reach, [pin_distance $output $iterm] / double($dbu))}]
    }
  }
  if {![regexp {^ICGx[12]_ASAP7_75t_} $master] || $reach < $gate_reach} {
    puts "ERROR: $name is $master with its load [format %.1f $reach] um away, not a weak gate on a long wire"
    exit 1
  }
  $inst swapMaster [[ord::get_db] findMaster ${gate_master}_ASAP7_75t_$flavour]
  lappend resized $inst
  puts $report [format "%s: %s to %s, load %.1f um away" [$inst getName] $master [[$inst getMaster] getName] $reach]
}

# Only the resized gates move
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst $resized {
  lassign [$inst getLocation] x y
  puts $report [format "  %s placed at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
puts [exec cat [file join $report_dir 4_cts_gates.txt]]

stop_on_faults cts_gates [concat [check_macros] [check_supplies]]
save_stage 4_cts

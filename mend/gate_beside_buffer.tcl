# Leaf clock gates beside the one buffer they drive, in the clock stage
#
# The tree builder puts the first buffer below a leaf clock gate at the middle
# of the gate's loads, wherever the placer left the gate. Where that is far
# off, the gate's own output, an ICGx2 on a net with the tree's non-default
# rule, crosses the distance. In the pilot banks' branch eight such gates stood
# together 24 to 30 um east of their buffers, and their eight double-spaced
# nets shared one channel between the banks on M5 and M6: in each detailed
# route one or two of them detoured (up to 156 um) and ended the branch late
# at SS. Here, once the tree is built, every leaf gate of that branch that
# drives a single buffer further than gate_move_reach from its output moves
# beside that buffer. The distance is then carried by the net into the gate,
# which a tree buffer drives and which several moved gates share, and the
# gate's enable net grows by as much. Each moved gate is legalized with every
# other cell locked.
#
# Moving the gates to their loads' median before the tree (gate_place.tcl)
# left the builder's buffer 23 to 27 um from each gate, since the builder
# places it at the middle of the loads' bounding box. Applied to every branch
# of run m6's clock-stage database, this rule moved 47 gates, one of them
# 94 um, and on placement estimates raised the skew at SS from 72.5 to
# 95.5 ps (an ingress subtree came early); on the pilot banks' branch alone it
# moved 14 gates and lowered skew and insertion at SS.
source flow/openroad.tcl
source flow/lory_bfd/clock.tcl

# Output net length beyond which a gate moves, um (Manhattan, pin to pin), and
# the root gate's net that heads the branch
set gate_move_reach 15.0
set gate_move_branch banks_clk

load_stage 4_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file [file join $report_dir 4_cts_gates.txt]
set report [open $report_file w]
puts $report "4_cts: leaf clock gates moved beside the one buffer they drive (reach $gate_move_reach um, branch $gate_move_branch)"

proc pin_distance {a b} {
  global dbu
  lassign [inst_pin_location $a] ax ay
  lassign [inst_pin_location $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# The clock net into a gate: the tree buffer or root gate that drives it
proc gate_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return [$net getName]
    }
    set driver [$output getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [[[$driver findITerm GCLK] getNet] getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set moved {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $root_gates} {
    continue
  }
  if {[gate_branch $inst] ne $gate_move_branch} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set buffer [$load getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set before [pin_distance $output $load]
  if {$before <= $gate_move_reach} {
    continue
  }
  # The gate's output pin goes to the buffer's input pin, on the buffer's row;
  # legalization then finds the nearest free sites.
  lassign [$inst getLocation] x y
  lassign [inst_pin_location $output] pin_x pin_y
  lassign [inst_pin_location $load] load_x load_y
  lassign [$buffer getLocation] buffer_x buffer_y
  $inst setLocation [expr {$x + $load_x - $pin_x}] $buffer_y
  $inst setPlacementStatus PLACED
  lappend moved [list $inst $x $y $before [$buffer getName]]
}

set moved_insts [lmap entry $moved {lindex $entry 0}]
set locked {}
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

set faults {}
foreach entry $moved {
  lassign $entry inst x y before buffer
  set output [$inst findITerm GCLK]
  set load [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
  set after [pin_distance $output $load]
  set input_net [[$inst findITerm CLK] getNet]
  set driver [$input_net getFirstOutput]
  set input_reach [pin_distance $driver [$inst findITerm CLK]]
  set enable_reach 0.0
  set enable_driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  if {$enable_driver ne "NULL"} {
    set enable_reach [pin_distance $enable_driver [$inst findITerm ENA]]
  }
  lassign [$inst getLocation] new_x new_y
  puts $report [format "%-16s %-14s from %6.1f %6.1f to %6.1f %6.1f, to %s %5.1f um before and %4.1f after; from %s %5.1f um, enable %5.1f um" \
    [$inst getName] [gate_branch $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $buffer $before $after \
    [[$driver getInst] getName] $input_reach $enable_reach]
  if {$after > $gate_move_reach} {
    lappend faults "[$inst getName] legalized [format %.1f $after] um from $buffer"
  }
}
puts $report "[llength $moved] gates moved"
close $report
puts [exec cat $report_file]
if {![llength $moved]} {
  lappend faults "no clock gate moved"
}

lappend faults {*}[check_macros] {*}[check_supplies]
stop_on_faults cts_gates $faults
save_stage 4_cts

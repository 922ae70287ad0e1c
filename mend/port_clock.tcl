# Scan chain ends late on their clock, on the flavoured database, at FF
#
# The clock stage holds the registers of the pilot and report ports about
# their own mean, but the first and last flops of the scan chains are port
# registers too, at scan_in and scan_out, and sign-off holds every port
# register within 5% of the period of their mean. A chain end deep in a late
# branch can end outside it. Every buffer on its clock path, from its leaf up
# to its gate, goes to SLVT. Each swap moves the whole subtree below it, so no
# skew inside that subtree changes, and port_clock_timing.tcl then mends hold.
source flow/common.tcl
source flow/lory_bfd/clock.tcl

set port_clock_band 40.0

# One corner in this session, as sign-off times it
source [file join $platform_dir liberty_suppressions.tcl]
suppress_message STA 1111
suppress_message STA 1140
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach file [liberty_files FF] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
read_db [file join $out_dir 5_eco.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef [file join $out_dir 5_edit.spef]

proc arrival {inst} {
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Scan chain ends of the core clock, and every core flop for the mean
set ends {}
set handle [open [file join $report_dir scan_chains.txt]]
set previous ""
while {[gets $handle line] >= 0} {
  if {[regexp {^chain } $line]} {
    if {$previous ne ""} {
      lappend ends $previous
    }
    set previous ""
    set first 1
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    if {$first} {
      lappend ends $name
      set first 0
    }
    set previous $name
  }
}
close $handle
lappend ends $previous

proc core_flop {inst} {
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
  return [expr {[get_property $pin arrival_max_rise] ne "" && abs([get_property $pin arrival_max_rise]) < 1e6}]
}
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[core_flop $inst]} {
    lappend flops $inst
  }
}
set chain_ends {}
foreach name [lsort -unique $ends] {
  set inst [$block findInst $name]
  if {[core_flop $inst] && ![string match DLL* [[$inst getMaster] getName]]} {
    lappend chain_ends $inst
  }
}

proc port_mean {flops} {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [arrival $inst]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Buffers from the register's leaf up to its gate or the clock root
proc clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      break
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

set report [open [file join $report_dir 5_eco_port_clock.txt] w]
set mean [port_mean $flops]
puts $report [format "5_eco: %d scan chain ends of core_clk against the mean of %d core flops, %.1f ps at FF; band %.1f ps" \
  [llength $chain_ends] [llength $flops] $mean $port_clock_band]
set swapped 0
foreach inst $chain_ends {
  set start [arrival $inst]
  if {$start - $mean <= $port_clock_band} {
    continue
  }
  set cells {}
  set path [clock_path $inst]
  foreach cell $path {
    set name [[$cell getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      continue
    }
    $cell swapMaster [[ord::get_db] findMaster ${stem}SL]
    lappend cells "[$cell getName] $name"
    incr swapped

    # A buffer beside the path, below a swapped one, goes a flavour slower, so
    # that its subtree (the early flops of the ingress branch among them) keeps
    # about its arrival.
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      set sibling [$iterm getInst]
      set sibling_name [[$sibling getMaster] getName]
      if {$sibling eq $cell || $sibling in $path || ![$iterm isInputSignal] ||
          ![regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} $sibling_name -> stem flavour]} {
        continue
      }
      set slower [expr {$flavour eq "SL" ? "L" : "R"}]
      $sibling swapMaster [[ord::get_db] findMaster ${stem}$slower]
      lappend cells "[$sibling getName] $sibling_name slowed to $slower"
    }
  }
  puts $report [format "%s: %.1f to %.1f ps, to SLVT: %s" [$inst getName] $start [arrival $inst] \
    [expr {[llength $cells] ? [join $cells ", "] : "none left"}]]
}
set mean [port_mean $flops]
puts $report [format "%d tree cells to SLVT; core flop mean %.1f ps at FF" $swapped $mean]
foreach inst $chain_ends {
  puts $report [format "  %-50s %6.1f ps" [$inst getName] [arrival $inst]]
}
close $report
puts [exec cat [file join $report_dir 5_eco_port_clock.txt]]

write_db [file join $out_dir 5_eco.odb]
write_verilog [file join $out_dir 5_eco.v]

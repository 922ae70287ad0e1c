# Clock tree figures at one corner against the specification's limits
# Run from the repository root: openroad -no_init -exit scripts/clock_report.tcl
# CLOCK_CORNER is SS or FF, CLOCK_DB the database (default FLOW_OUT/4_cts.odb),
# CLOCK_SPEF extracted parasitics (default: estimated from placement), and
# CLOCK_EDIT a script applied to the design before timing.
source flow/common.tcl
source flow/lory_bfd/clock.tcl

set failures 0
proc fail {item message} {
  global failures
  incr failures
  puts "FAIL $item: $message"
}
proc pass {item message} {
  puts "PASS $item: $message"
}
proc finish {} {
  global failures
  if {$failures} {
    puts "CLOCK REPORT FAIL: $failures items"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

# Limits, ps and shares
set skew_limit 80.0
set port_spread_limit 25.0
set insertion_limit 350.0
set hold_area_limit 0.10
set slvt_limit 0.35
set hold_prefix hold

# Inputs
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : [file join $out_dir 4_cts.odb]}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$corner ni {SS FF}} {
  fail input "corner $corner is neither SS nor FF"
  finish
}
foreach file [list $database $sdc_func {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    fail input "$file is missing"
    finish
  }
}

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
foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_EDIT)]} {
  source $::env(CLOCK_EDIT)
}

set ::clock_tree_built 1
read_sdc $sdc_func
if {$spef eq ""} {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated"
} else {
  read_spef $spef
  set parasitics "extracted"
}
puts "clock report: $database at $corner, $parasitics parasitics"

# Arrival of a rising clock edge, midway between early and late, or "" if none
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [list $early $late [expr {($late + $early) / 2.0}]]
}

# Core flops. The SRAM views are sequential too, so their clock pins are left
# to the SRAM group below, which adds their internal path.
set flop_arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_port]] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  dict set flop_arrivals [get_full_name $pin] $arrival
}
if {$unclocked} {
  fail flops "$unclocked core flops have no clock arrival"
}
if {![dict size $flop_arrivals]} {
  fail flops "no core flop is clocked"
  finish
}

# SRAM clock pins, each with its internal clock path
set sram_arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_advance $master]} {
    continue
  }
  set name [get_full_name [get_cells [$inst getName]]]
  set pin [get_pins $name/clk]
  set arrival [clock_arrival $pin]
  if {[[$inst findITerm clk] getNet] eq "NULL" || $arrival eq ""} {
    fail sram "$name/clk has no clock arrival"
    continue
  }
  dict set sram_arrivals $name/clk [list {*}$arrival [dict get $sram_advance $master]]
}
if {[dict size $sram_arrivals] != 15} {
  fail sram "[dict size $sram_arrivals] SRAM clock pins timed, not 15"
}

# Skew over flops and SRAMs, budgets added
set effective {}
set flop_sum 0.0
dict for {pin arrival} $flop_arrivals {
  lappend effective [list [lindex $arrival 2] $pin]
  set flop_sum [expr {$flop_sum + [lindex $arrival 2]}]
}
set flop_mean [expr {$flop_sum / [dict size $flop_arrivals]}]
dict for {pin arrival} $sram_arrivals {
  lappend effective [list [expr {[lindex $arrival 2] + [lindex $arrival 3]}] $pin]
}
set effective [lsort -real -index 0 $effective]
lassign [lindex $effective 0] earliest earliest_pin
lassign [lindex $effective end] latest latest_pin
set skew [expr {$latest - $earliest}]
set message [format "%.1f ps (limit %.0f), earliest %.1f at %s, latest %.1f at %s, flop mean %.1f" \
  $skew $skew_limit $earliest $earliest_pin $latest $latest_pin $flop_mean]
if {$skew <= $skew_limit} {
  pass skew $message
} else {
  fail skew $message
}
set sram_lines {}
dict for {pin arrival} $sram_arrivals {
  lassign $arrival early late mid advance
  lappend sram_lines [format "  %-60s %6.1f + %2d = %6.1f (%+.1f from flop mean)" \
    $pin $mid $advance [expr {$mid + $advance}] [expr {$mid + $advance - $flop_mean}]]
}
if {[llength $sram_lines]} {
  puts [join $sram_lines "\n"]
}

# Insertion, root gates included, at the latest core sink
set insertion 0.0
dict for {pin arrival} [dict merge $flop_arrivals $sram_arrivals] {
  set insertion [expr {max($insertion, [lindex $arrival 1])}]
}
set message [format "%.1f ps late arrival at the latest core sink (limit %.0f)" $insertion $insertion_limit]
if {$insertion <= $insertion_limit} {
  pass insertion $message
} else {
  fail insertion $message
}

# Registers on the pilot and report port paths, about their own mean
set port_pins {}
set west [get_ports $west_port_names]
set east [get_ports $east_port_names]
foreach path_end [find_timing_paths -from $west -path_delay max -group_path_count 10000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_full_name [$path_end pin]]
}
foreach path_end [find_timing_paths -to $east -path_delay max -group_path_count 10000 \
  -endpoint_path_count 1000] {
  lappend port_pins [get_full_name [[[$path_end path] start_path] pin]]
}
set port_arrivals {}
foreach pin [lsort -unique $port_pins] {
  if {![regsub {/[^/]+$} $pin {} cell]} {
    continue
  }
  foreach pin [get_pins -quiet $cell/CLK] {
    set name [get_full_name $pin]
    if {[dict exists $flop_arrivals $name]} {
      dict set port_arrivals $name [lindex [dict get $flop_arrivals $name] 2]
    }
  }
}
if {![dict size $port_arrivals]} {
  fail port_spread "no port register found"
} else {
  set sum 0.0
  dict for {pin arrival} $port_arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set port_mean [expr {$sum / [dict size $port_arrivals]}]
  set spread 0.0
  set spread_pin ""
  dict for {pin arrival} $port_arrivals {
    if {abs($arrival - $port_mean) > $spread} {
      set spread [expr {abs($arrival - $port_mean)}]
      set spread_pin $pin
    }
  }
  set message [format "%.1f ps about the mean %.1f over %d port registers (target %.0f), worst %s" \
    $spread $port_mean [dict size $port_arrivals] $port_spread_limit $spread_pin]
  if {$spread <= $port_spread_limit} {
    pass port_spread $message
  } else {
    fail port_spread $message
  }
}

# Cell mix: hold buffers by the name repair gives them, SLVT by library
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Taps, fill and decap are no logic, as sign-off counts cells
  if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
      || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match $hold_prefix* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {$hold_area / $cell_area}]
set message [format "%.1f%% of %.0f um2 standard-cell area (%.0f um2, limit under %.0f%%)" \
  [expr {100 * $hold_share}] $cell_area $hold_area [expr {100 * $hold_area_limit}]]
if {$hold_share < $hold_area_limit} {
  pass hold_buffers $message
} else {
  fail hold_buffers $message
}
set slvt_share [expr {double($slvt) / $cells}]
set message [format "%.1f%% of %d cells (limit %.0f%%)" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]
if {$slvt_share <= $slvt_limit} {
  pass slvt $message
} else {
  fail slvt $message
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
puts [format "INFO utilization: %.1f%% (%.0f um2 cells, %.0f um2 SRAMs, %.0f um2 core)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Per-pin arrivals at the macros and root gates, for integration
# A planted fault must not overwrite the hand-off file of the real database.
set report [file join $report_dir clock_arrival_$corner[expr {[info exists ::env(CLOCK_EDIT)] ? "_edited" : ""}].txt]
set handle [open $report w]
puts $handle "# $clock_port arrival, ps, at $corner with $parasitics parasitics: early late mid internal effective"
dict for {pin arrival} $sram_arrivals {
  lassign $arrival early late mid advance
  puts $handle [format "%-64s %7.1f %7.1f %7.1f %3d %7.1f" $pin $early $late $mid $advance [expr {$mid + $advance}]]
}
foreach gate $root_gates {
  foreach pin_name {CLK GCLK} {
    set pin [get_pins -quiet $gate/$pin_name]
    set arrival [expr {$pin eq "" ? "" : [clock_arrival $pin]}]
    if {$arrival eq ""} {
      fail root_gate "$gate/$pin_name has no clock arrival"
      continue
    }
    lassign $arrival early late mid
    puts $handle [format "%-64s %7.1f %7.1f %7.1f %3d %7.1f" $gate/$pin_name $early $late $mid 0 $mid]
  }
}
close $handle
puts "clock report: arrivals in $report"

finish

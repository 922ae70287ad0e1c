# Hold slack at FF on estimated and extracted parasitics, endpoint by endpoint
# Run from the repository root: openroad -no_init -exit scripts/hold_margin_study.tcl
# STUDY_VIEW is func or shift, STUDY_DB and STUDY_SPEF the routed database and its
# extraction (default FLOW_OUT/6_final), STUDY_BOUND the extracted slack under which
# an endpoint is compared (ps, default 60), STUDY_THREADS at most 2.
source flow/openroad.tcl
source flow/lory_bfd/clock.tcl

proc fail {message} {
  puts "HOLD MARGIN STUDY FAIL: $message"
  exit 1
}

# Inputs
set view [expr {[info exists ::env(STUDY_VIEW)] ? $::env(STUDY_VIEW) : "func"}]
set database [expr {[info exists ::env(STUDY_DB)] ? $::env(STUDY_DB) : [file join $out_dir 6_final.odb]}]
set spef [expr {[info exists ::env(STUDY_SPEF)] ? $::env(STUDY_SPEF) : [file join $out_dir 6_final.spef]}]
set bound [expr {[info exists ::env(STUDY_BOUND)] ? $::env(STUDY_BOUND) : 60.0}]
set study_threads [expr {[info exists ::env(STUDY_THREADS)] ? $::env(STUDY_THREADS) : 2}]
if {$view ni {func shift}} {
  fail "view $view is neither func nor shift"
}
if {$study_threads > 2} {
  fail "at most 2 threads"
}
foreach file [list $database $spef] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set_thread_count $study_threads

# Fast corner only, as hold is signed off there
source [file join $platform_dir liberty_suppressions.tcl]
suppress_message STA 1111
suppress_message STA 1140
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach file [liberty_files $corner_fast] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
read_db $database
set block [ord::get_db_block]

# Extracted parasitics first, because an estimate replaces a SPEF that was read
# before it. The SDC follows them, so the port budgets are those of the routed
# design, and it is not read again for the estimates.
set_parasitics_estimate
set_wire_rc -clock -layer $clock_wire_layer
read_spef $spef
set ::clock_tree_built 1
if {$view eq "func"} {
  read_constraints
} else {
  read_sdc $sdc_shift
}

# Endpoints: register data pins and output ports, each with its kind
proc endpoint_kind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {$name in {SI D SE}} {
    return $name
  }
  return other
}

set endpoints {}
foreach pin [all_registers -data_pins] {
  dict set endpoints [get_full_name $pin] [list $pin [endpoint_kind $pin]]
}
foreach port [all_outputs] {
  dict set endpoints [get_full_name $port] [list $port port]
}

proc record_slacks {} {
  global endpoints
  set slacks {}
  dict for {name entry} $endpoints {
    set slack [get_property [lindex $entry 0] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

set extracted [record_slacks]
set compared {}
dict for {name slack} $extracted {
  if {$slack < $bound} {
    lappend compared $name
  }
}
puts [format "study: %s view, %d endpoints timed, %d under %.0f ps extracted, worst %.2f ps" $view \
  [dict size $extracted] [llength $compared] $bound [tcl::mathfunc::min {*}[dict values $extracted]]]

# Distribution of extracted less estimate. Percentiles are nearest-rank, so the
# 0.1 percentile of 2000 endpoints is the second lowest.
proc percentile {sorted fraction} {
  set rank [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $rank]
}

proc summarize {label estimate} {
  global compared extracted endpoints view report
  set lines {}
  foreach kind {all SI D} {
    set differences {}
    foreach name $compared {
      if {$kind ne "all" && [lindex [dict get $endpoints $name] 1] ne $kind} {
        continue
      }
      if {![dict exists $estimate $name]} {
        continue
      }
      lappend differences [expr {[dict get $extracted $name] - [dict get $estimate $name]}]
    }
    if {![llength $differences]} {
      lappend lines [format "%-6s %-10s %-4s %6d" $view $label $kind 0]
      continue
    }
    set sorted [lsort -real $differences]
    set sum 0.0
    foreach value $sorted {
      set sum [expr {$sum + $value}]
    }
    lappend lines [format "%-6s %-10s %-4s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f" $view $label $kind \
      [llength $sorted] [expr {$sum / [llength $sorted]}] [lindex $sorted 0] [percentile $sorted 0.001] \
      [percentile $sorted 0.01] [percentile $sorted 0.05] [percentile $sorted 0.5]]
  }
  set header [format "%-6s %-10s %-4s %6s %7s %7s %7s %7s %7s %7s" view estimate kind count mean min p0.1 p1 p5 p50]
  puts $report "$header\n[join $lines "\n"]"
  puts "$header\n[join $lines "\n"]"

  # Most optimistic endpoints
  set worst {}
  foreach name $compared {
    if {[dict exists $estimate $name]} {
      lappend worst [list [expr {[dict get $extracted $name] - [dict get $estimate $name]}] $name]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    lassign $entry difference name
    set line [format "  %-64s %-5s extracted %7.2f  %s %7.2f  difference %7.2f" $name \
      [lindex [dict get $endpoints $name] 1] [dict get $extracted $name] $label [dict get $estimate $name] $difference]
    puts $report $line
    puts $line
  }
  flush $report
}

# Every compared endpoint with its three slacks
proc write_table {file columns} {
  global compared endpoints
  set handle [open $file w]
  puts $handle "# endpoint kind [join [dict keys $columns]] (hold slack at FF, ps)"
  foreach name $compared {
    set line [list $name [lindex [dict get $endpoints $name] 1]]
    foreach column [dict values $columns] {
      lappend line [expr {[dict exists $column $name] ? [format %.3f [dict get $column $name]] : "-"}]
    }
    puts $handle [join $line " "]
  }
  close $handle
}

set report [open [file join $report_dir hold_margin_$view.txt] w]
puts $report "# $database, SPEF $spef, $view view at $corner_fast; extracted less estimated hold slack (ps)"
puts $report "# over endpoints whose extracted slack is under $bound ps"

# Placement estimate, as the clock tree and shift hold stages use it
estimate_parasitics -placement
set placement [record_slacks]
summarize placement $placement
write_table [file join $report_dir hold_margin_$view.tsv] [dict create extracted $extracted placement $placement]

# Global route as the global route stage sets it up, and its estimate
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$signal_layer_max 0.15
global_route
estimate_parasitics -global_routing
set global [record_slacks]
summarize global $global
write_table [file join $report_dir hold_margin_$view.tsv] \
  [dict create extracted $extracted placement $placement global $global]
close $report
puts "study: tables in [file join $report_dir hold_margin_$view.txt] and hold_margin_$view.tsv"

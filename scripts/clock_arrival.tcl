# Clock arrival at every SRAM clock pin and root gate, one corner (HANDOFF_CORNER)
source flow/common.tcl
source flow/lory_bfd/clock.tcl
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)
set target [file join $out_dir handoff]
set database [file join $out_dir 6_final.odb]
set spef [file join $target ${design}_$corner.spef]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    error "clock arrival: $file is missing"
  }
}

# Libraries of this corner only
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

# Function mode as sign-off reads it, drivers on the clock ports included
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func

proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    error "clock arrival: [get_full_name $pin] has no clock arrival"
  }
  return [list $early $late]
}

# SRAM clock pins, with the internal clock path each shape is budgeted
set lines {}
set block [ord::get_db_block]
set srams 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_advance $master]} {
    continue
  }
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/clk]
  lassign [rise_arrival $pin] early late
  set internal [dict get $sram_advance $master]
  lappend lines [format "%-56s %-18s %7.1f %7.1f %4d %7.1f %7.1f" [get_full_name $pin] $master \
    $early $late $internal [expr {$early + $internal}] [expr {$late + $internal}]]
  incr srams
}
if {$srams != 15} {
  error "clock arrival: $srams SRAM clock pins found, not 15"
}

# Root gates, at their clock input and gated output
foreach gate $root_gates {
  foreach pin_name {CLK GCLK} {
    set pin [get_pins $gate/$pin_name]
    lassign [rise_arrival $pin] early late
    set cell [get_property [get_cells $gate] ref_name]
    lappend lines [format "%-56s %-18s %7.1f %7.1f %4d %7.1f %7.1f" $gate/$pin_name $cell $early $late 0 $early $late]
  }
}

# Mean register arrival, which the port budgets count from
set means {}
foreach clock [list $clock_port $fabric_clock] {
  set reference [lindex [at_mean_arrival $clock] end]
  lappend means [format "# mean register arrival of %s: %.1f ps, reference register %s" \
    $clock [mean_clock_arrival $clock] [get_full_name $reference]]
}

set report [file join $target clock_arrival_$corner.txt]
set handle [open $report w]
puts $handle "# $design $clock_port rise arrival in ps at $corner, from the clock port with the SDC's driver,"
puts $handle "# extracted parasitics and 5% OCV (early min, late max). Internal is the budgeted SRAM clock path."
puts $handle "# database [file normalize $database]"
puts $handle [join $means "\n"]
puts $handle [format "# %-54s %-18s %7s %7s %4s %7s %7s" pin cell early late int early+i late+i]
puts $handle [join $lines "\n"]
close $handle
puts "clock arrival: $srams SRAM clock pins and [llength $root_gates] root gates in $report"

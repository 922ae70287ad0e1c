# Timing after the chain-end clock swaps: hold mended by flavour, as the
# flavour pass does, and the stage stopped on any miss left
source flow/eco_common.tcl
source flow/clock_balance.tcl

load_stage 5_eco
source flow/lory_bfd/clock.tcl
source flow/lory_bfd/eco.tcl
set_dont_use $dont_use

# The swaps keep every wire, so the edit stage's extraction still holds.
set_parasitics_estimate
read_extracted [file join $out_dir 5_edit.spef]
set ::clock_tree_built 1
read_constraints
set before [eco_figures]
set slowed [repair_hold_by_flavour $eco_hold_steps $eco_flavour_setup_room $eco_flavour_rounds]
set after [eco_figures]

set report [open [file join $report_dir 5_eco_port_clock.txt] a]
puts $report [format "%-34s %10s %10s" figure "after swap" "mended"]
dict for {figure value} $before {
  puts $report [format "%-34s %10s %10s" $figure $value [dict get $after $figure]]
}
puts $report "$slowed cells slowed for hold by flavour"
close $report
puts [exec cat [file join $report_dir 5_eco_port_clock.txt]]

set faults {}
foreach figure {"setup endpoints failing at SS" "hold endpoints failing at FF" "hold endpoints failing at SS"} {
  if {[dict get $after $figure] > 0} {
    lappend faults "$figure: [dict get $after $figure]"
  }
}
stop_on_faults port_clock $faults
save_stage 5_eco

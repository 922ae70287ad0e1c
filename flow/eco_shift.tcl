# Shift-mode hold of the paths between the two clocks, on a routed stage
# (SHIFT_STAGE) and its extracted parasitics
#
# Sign-off times the hold of every scan flop's D pin in shift, although scan_en
# selects SI there. With scan_en held at 1, OpenSTA drops those checks, so this
# session leaves it free. Paths within one clock time alike in the function
# view, where they are repaired, so only the paths between core_clk and fab_clk
# are listed here. The list (endpoint, slack at SS, slack at FF, ps) on 5_route
# shows what the clock stage's crossing cells leave after routing, and on 5_eco
# what the flavour pass leaves.
source flow/openroad.tcl

set stage $::env(SHIFT_STAGE)
load_stage $stage
source flow/lory_bfd/eco.tcl
set_parasitics_estimate
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out_dir $stage.spef]
}
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $sdc_shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks fab_clk]

# Every endpoint below the bound at either corner, with its slack at both
set slacks {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $shift_list_bound \
    -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path_end pin]] $corner [sta::time_sta_ui [$path_end slack]]
  }
}
set report [open [file join $report_dir ${stage}_shift_hold.txt] w]
puts $report "# $stage: shift-mode hold between core_clk and fab_clk, scan_en free, SPEF of $stage"
puts $report "# endpoint  slack at SS (ps)  slack at FF (ps); endpoints under $shift_list_bound ps at either corner"
set worst {slow 1e9 fast 1e9}
set failing 0
dict for {endpoint corners} $slacks {
  set line $endpoint
  set fails 0
  foreach corner {slow fast} {
    if {![dict exists $corners $corner]} {
      # Not under the bound at this corner: read it from the endpoint itself
      set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $endpoint]] 0]
      if {$path_end eq ""} {
        error "eco_shift: no hold path to $endpoint at $corner"
      }
      dict set corners $corner [sta::time_sta_ui [$path_end slack]]
    }
    set value [dict get $corners $corner]
    dict set worst $corner [expr {min([dict get $worst $corner], $value)}]
    if {$value < 0} {
      set fails 1
    }
    append line [format " %.1f" $value]
  }
  incr failing $fails
  puts $report $line
}
puts $report [format "# %d endpoints listed, %d failing; worst %.1f ps at SS, %.1f ps at FF" [dict size $slacks] \
  $failing [dict get $worst slow] [dict get $worst fast]]
close $report
puts [exec tail -1 [file join $report_dir ${stage}_shift_hold.txt]]

# Vt swaps for leakage on a routed database, timed at SS and FF on its own parasitics
# Run from the repository root: openroad -no_init -exit scripts/leakage_swap.tcl
# SWAP_DB and SWAP_SPEF the database and its extraction, SWAP_TREE "SL L" to
# move the clock tree between flavours (SWAP_TREE_SKIP names to keep,
# SWAP_TREE_LEVELS the number of levels above the sinks, default all),
# SWAP_MARGIN the setup slack (ps) above which SLVT logic goes to LVT,
# SWAP_FLOOR the setup slack that the swap must leave (default 0), and
# SWAP_LIST the file that receives every changed cell for the power session.
source flow/openroad.tcl
source flow/lory_bfd/power.tcl

foreach name {SWAP_DB SWAP_SPEF SWAP_LIST} {
  if {![info exists ::env($name)]} {
    puts "LEAKAGE SWAP FAIL: $name is not set"
    exit 1
  }
}
set tree_swap [expr {[info exists ::env(SWAP_TREE)] ? $::env(SWAP_TREE) : ""}]
set tree_skip [expr {[info exists ::env(SWAP_TREE_SKIP)] ? $::env(SWAP_TREE_SKIP) : ""}]
set tree_levels [expr {[info exists ::env(SWAP_TREE_LEVELS)] ? $::env(SWAP_TREE_LEVELS) : "all"}]
set margin [expr {[info exists ::env(SWAP_MARGIN)] ? $::env(SWAP_MARGIN) : ""}]
set floor [expr {[info exists ::env(SWAP_FLOOR)] ? $::env(SWAP_FLOOR) : 0.0}]

read_libraries
read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(SWAP_SPEF)

proc timing_line {label} {
  set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1]
  set tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 1]
  set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 1]
  puts "TIMING $label: setup $setup ps (TNS $tns ps) at SS, hold $hold ps at FF"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    puts "  worst setup path: [get_full_name $start] to [get_full_name [$path_end pin]]"
  }
}

# Masters before any swap
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getId] [$inst getMaster]
}
timing_line f2

if {$tree_swap ne ""} {
  swap_clock_tree {*}$tree_swap $tree_skip $tree_levels
  timing_line "clock tree [join $tree_swap { to }]"
}

if {$margin ne ""} {
  set swapped [swap_logic_by_slack SL L $margin $floor]
  timing_line "logic SL to L above $margin ps, setup kept above $floor ps"
}

# Cells whose master changed
set changed {}
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getId]] ne [$inst getMaster]} {
    lappend changed $inst
  }
}
write_flavours $::env(SWAP_LIST) $changed
puts "LEAKAGE SWAP: [llength $changed] cells changed, list in $::env(SWAP_LIST)"

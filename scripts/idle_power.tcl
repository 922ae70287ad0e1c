# Power of one activity window on the placed or routed database, TT corner
source flow/common.tcl

foreach file [liberty_files TT] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty [macro_liberty $macro]
}
read_db $::env(POWER_DB)

# Clocks propagate through a built tree, so that its cells see their real edges
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clock_root] ne "NULL"}]
read_sdc $sdc_func

# Parasitics from SPEF when there is one, else estimated from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS spef $::env(POWER_SPEF)"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

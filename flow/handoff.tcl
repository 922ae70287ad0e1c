# Hand-off views: timing model of one corner (HANDOFF_CORNER), and with SS also
# the abstract, netlist, parasitics and constraints
source flow/common.tcl
set_thread_count $threads

# One corner in this session, since with two loaded the fast model gets the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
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
read_db [file join $out_dir 6_final.odb]

set ::clock_tree_built 1
set ::handoff_view 1
read_sdc $sdc_func
read_spef [file join $out_dir 6_final.spef]

set target [file join $out_dir handoff]
file mkdir $target
write_timing_model -library_name ${design}_$corner [file join $target ${design}_$corner.lib]
if {$corner eq $corner_slow} {
  write_abstract_lef -bloat_occupied_layers [file join $target $design.lef]
  write_verilog [file join $target $design.v]
  write_sdc -no_timestamp [file join $target $design.sdc]
  file copy -force [file join $out_dir 6_final.spef] [file join $target $design.spef]
  file copy -force [file join $out_dir 6_final.gds] [file join $target $design.gds]
}

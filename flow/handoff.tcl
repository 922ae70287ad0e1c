# Hand-off views of one corner (HANDOFF_CORNER): parasitics and timing model,
# and with SS also the abstract, netlist and GDS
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

set target [file join $out_dir handoff]
file mkdir $target

# Abstract, netlist and layout, before extraction touches the wires
if {$corner eq $corner_slow} {
  write_abstract_lef -bloat_occupied_layers [file join $target $design.raw.lef]
  source flow/abstract_lef.tcl
  write_verilog [file join $target $design.v]
  exec cp --dereference [file join $out_dir 6_final.gds] [file join $target $design.gds]
}

# Parasitics of this corner. ASAP7 has one set of extraction rules, so both
# corners' files come from the same model, as in sign-off.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $target ${design}_$corner.spef]
write_spef $spef

# Timing model
set ::clock_tree_built 1
set ::handoff_view 1
read_sdc $sdc_func
read_spef $spef
write_timing_model -library_name ${design}_$corner [file join $target ${design}_$corner.lib]

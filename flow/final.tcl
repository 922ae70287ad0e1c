# Final database: changes, fill, supplies, extraction and the final timing view
source flow/openroad.tcl

load_stage 5_route
set ::clock_tree_built 1
read_constraints
source flow/eco.tcl

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose
stop_on_faults final [concat [check_macros] [check_supplies]]

save_stage 6_final
write_def [file join $out_dir 6_final.def]

# Extraction drops the router's patches, so it follows the database and the DEF.
set_parasitics_estimate
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir 6_final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out_dir 6_final.spef]
}
set_propagated_clock [all_clocks]
report_stage_timing 6_final
report_design_area

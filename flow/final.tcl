# Final database: fill, supplies, extraction and the final timing view
source flow/openroad.tcl

load_stage 5_eco

# Fill of every flavour, since each gap takes the implant of its neighbours
set fillers {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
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

# The SDC sets the port budgets from the clock arrivals that it finds, so it
# follows the parasitics.
set ::clock_tree_built 1
read_constraints
report_stage_timing 6_final
report_design_area

# Parasitics of a routed stage (EXTRACT_STAGE) for the next stage to read
source flow/openroad.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that saves nothing but the SPEF.
set stage $::env(EXTRACT_STAGE)
load_stage $stage
source flow/lory_bfd/eco.tcl
set_parasitics_estimate
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir $stage.spef]

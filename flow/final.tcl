# Final database: changes, fill, supplies, views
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

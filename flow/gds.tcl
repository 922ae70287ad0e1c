# Stream-out: the final DEF with the cells' GDS, by KLayout
source flow/common.tcl

exec klayout -b -r flow/gds.py -rd source=[file join $out_dir 6_final.def] \
  -rd target=[file join $out_dir 6_final.gds] >@ stdout 2>@ stderr

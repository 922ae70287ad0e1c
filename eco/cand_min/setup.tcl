# Settings of the candidate-threshold change: the block's own, on the patched RTL
source flow/lory_bfd/setup.tcl

set eco_name cand_min
set eco_src build/eco/$eco_name/src
set rtl_dir $eco_src/rtl
# The patched copy exists once make eco-sources has run; only synthesis reads it.
set rtl_files [lsort [glob -nocomplain $rtl_dir/*.sv]]

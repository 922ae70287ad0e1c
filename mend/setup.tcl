# Release 1.2.1 settings: the block's own, on the mended RTL
source flow/lory_bfd/setup.tcl

set rtl_dir build/mend/src/rtl
set rtl_files [lsort [glob $rtl_dir/*.sv]]

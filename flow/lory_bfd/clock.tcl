# Lory-BFD clock tree settings
#
# One tree through the root gates, the leaf gates and every flop, on M5 and M6
# with a non-default rule on the trunk. The 15 SRAM clock pins are taken off
# before the build and hung back after it on buffers of their own, so that each
# macro is clocked ahead of its flops by its internal clock path.

set clock_wire_layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sink_cluster_size 20
set sink_cluster_diameter 60

# Internal clock path of each SRAM shape, in ps, until the memory figures arrive
set sram_advance {
  fakeram_256x64 45
  fakeram7_256x32 45
  fakeram7_64x28 30
  fakeram_32x46 30
  fakeram7_128x64 30
}
set sram_clock_buffer BUFx4_ASAP7_75t_L

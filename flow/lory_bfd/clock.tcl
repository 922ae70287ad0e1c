# Lory-BFD clock tree settings

# Entry and root gates
set clock_port core_clk
set clock_root_name clock_root
set clock_ungated_name clock_ungated
set root_gates {
  u_ingress_gate.u_icg
  u_banks_gate.u_icg
  u_estimator_gate.u_icg
  u_eesm_gate.u_icg
  u_control_gate.u_icg
  u_report_gate.u_icg
}

# The whole tree is SLVT. It is about 2% of the cells, and every buffer level
# and gate is faster than in LVT.
set root_buffer_cell BUFx24_ASAP7_75t_SL
set root_gate_cell ICGx5_ASAP7_75t_SL
set leaf_gate_cell ICGx2_ASAP7_75t_SL

# The gates stand in one row just above the root buffer, centred on the pin, um.
set root_gate_pitch 2.4
set root_gate_rise 1.08

# Register tree, on M5 and M6
set clock_wire_layer M5
set clock_layers M5-M6
set clock_ndr half
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Builder buffers are then sized to their loads: the smallest of these whose
# slowest load edge at SS keeps within the target (ps). Of an edge, the fixed
# part does not scale with the drive.
set tree_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx24_ASAP7_75t_SL}
set tree_slew_target 40.0
set tree_slew_fixed 8.0

# A leaf still over this edge (ps, SS, placement estimate) once sized, or with
# a sink further than leaf_split_far (um) from its driver, has its sinks
# further than leaf_split_near (um) from the driver moved to a second buffer
# beside them. In run r12, without this, four leaves at BUFx24 (two
# held for their port registers) had sinks 40 to 90 um out and missed the
# 60 ps clock slew limit at TT once routed (record "Release 1.2 candidate,
# run r12").
set leaf_split_limit 40.0
set leaf_split_near 20.0
set leaf_split_far 50.0

# The buffers on the way to a port register keep the builder's size (1) or
# are sized like the rest (0).
set port_tree_held 1

# After the tree, and again on routed wires, tree cells above early sinks go
# from SLVT to LVT where no sink below them then passes the latest one less
# the guard. The window is the skew sought, below the specification's 80 ps
# to leave room for routing (ps).
set balance_window 70.0
set balance_guard 3.0
set flavour_rounds 6

# Balancing delay buffers that the builder placed are taken out where the flops
# below them arrive late. The target is the specification's arrival for core
# flops at SS (ps).
set balance_target 290.0
set balance_rounds 6

# Internal clock path of each SRAM shape, ps, until the memory figures arrive.
# The macro's clock pin is hung on the tree early by this amount.
set sram_advance {
  fakeram_256x64 45
  fakeram7_256x32 45
  fakeram7_64x28 30
  fakeram_32x46 30
  fakeram7_128x64 30
}

# Each SRAM clock pin has a buffer of its own beside the pin, strong enough for
# the pin's 25 fF. Its tree net is chosen again until the pin lies within the
# tolerance of its target (ps), and the flavour and size of the buffer then take
# up what is left.
set sram_buffer_cell BUFx12f_ASAP7_75t_SL
set sram_rounds 6
set sram_tolerance 3.0
set sram_buffer_trims {
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
}

# Sink moves after the tree: flops further than the tolerance from the flop mean
# (ps), and port registers further than theirs, go to a tree net of their own
# branch within reach (um) if that gains at least the given amount. A few flops
# were placed far from the rest of their branch, and only they reach further.
set west_port_names {pil_valid pil_data[*] pil_beam[*] pil_re[*] rpt_ready}
set east_port_names {pil_ready rpt_valid rpt_data[*] rpt_irq}
set flop_rounds 3
set flop_tolerance 25.0
set port_tolerance 10.0
set flop_reach 30.0
set flop_far_reach 150.0
set far_buffer_cell BUFx4_ASAP7_75t_SL
set far_buffer_delay 20.0
set flop_gain 5.0
set wire_slope 0.3

# Shift-mode hold between the clocks
# The fabric clock pin's net gets delay cells, placed by its loads, as long as
# the worst core-to-fabric hold in shift keeps this margin (ps) at both corners
# after the next cell. On run f5's database seven BUFx4 (SLVT) gave the
# fabric-to-core side 130 ps at SS and 84 ps at FF (estimated wires).
set fabric_clock_net fab_clk
set fabric_delay_cell BUFx4_ASAP7_75t_SL
set fabric_delay_limit 12
set fabric_keep 25.0
# Each fabric-to-core D pin still under this slack (ps) at either corner then
# gets BUFx2 (RVT) delay cells before it, about 10 ps each at FF, until it has
# the margin at both. The margin covers the wires that the new cells bring,
# which the estimate leaves out.
set shift_eco_margin 20.0
set shift_delay_cell BUFx2_ASAP7_75t_R
set shift_chain_limit 8

# Leaf split of the edit stage, off with it: a leaf net with a sink edge slower
# than this at SS (ps), or a port register further than leaf_far (um) from its
# driver, gets a second driver for its sinks further than leaf_near (um) from
# the driver.
set leaf_slew_limit 50.0
set leaf_far 50.0
set leaf_near 20.0

# Candidate threshold change: settings by stage

# Start: the frozen flow's final database
set frozen_dir [expr {[info exists ::env(FROZEN_OUT)] ? $::env(FROZEN_OUT) : "build/flow"}]

# Cells
# The new registers are scan flops like every other register. Their outputs
# run to the read multiplexer, the ranking and the rescan compare across the
# control band, which the x1 flop drove with up to 480 ps of transition at SS
# against the library's 320, so they are x4.
set scan_flop SDFHx4_ASAP7_75t_L
set threshold_gate_cell ICGx2_ASAP7_75t_L
set threshold_leaf_cell BUFx6f_ASAP7_75t_SL

# Placement: nets wider than this many pins do not pull the new cells
set pull_pin_limit 40
set pull_rounds 30
set threshold_trunk_cell BUFx6f_ASAP7_75t_SL

# Hold of the new scan hops at FF before routing (ps), and the delay cell that
# the frozen flow's crossings use
set hop_hold_margin 15.0
set hop_cell_delay 12.0
set hop_delay_cell BUFx2_ASAP7_75t_R

# Each new hop leaves its flop through a buffer beside it, so that no flop
# drives a long scan wire.
set hop_tap_cell BUFx4_ASAP7_75t_R
set hop_rounds 3

# Route: iterations of each detailed route, and the routes that may follow one
# that leaves markers, with the nets that they name
set route_iterations 24
set route_attempts 3

# Candidate threshold change: settings by stage

# Start: the frozen flow's final database
set frozen_dir [expr {[info exists ::env(FROZEN_OUT)] ? $::env(FROZEN_OUT) : "build/flow"}]

# Cells
# The new registers are scan flops like every other register. The threshold
# flops get a gate and a leaf buffer of the kinds that drive their neighbours.
set scan_flop SDFHx1_ASAP7_75t_L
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
set hop_rounds 3

# Route: iterations of each detailed route, and the routes that may follow one
# that leaves markers, with the nets that they name
set route_iterations 24
set route_attempts 3

# Lory-BFD implementation settings

set design lory_bfd
set lanes 1
set threads 8

# Sources
set rtl_dir rtl
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set sdc_func constraints/lory_bfd_func.sdc
set sdc_shift constraints/lory_bfd_shift.sdc

# Clocks, in ps as in the SDC
set core_period 941.18
set fabric_clock fab_clk

# Libraries
# LVT comes first, so flops, clock buffers and ties are LVT.
set vt_list {L R SL}
set corner_slow SS
set corner_fast FF
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram_32x46 fakeram7_128x64}

# DFFHQx4 has no scan twin, and the *xp* and x1p* cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
# The outline was fixed at RTL freeze: 53% starting utilization of the
# synthesized scan netlist over a 2:1 core, in whole sites and row pairs (um).
set core_utilization 0.53
set core_width 244.566
set core_height 122.040
set core_margin 2.16
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_buffer_cell BUFx4_ASAP7_75t_L

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set mesh_pitch 21.6

# Scan
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L

# Placement
set place_density 0.62
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set power_layers {M8 M9}

# Clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L

# Timing repair margins, ps
# Each hold margin is the optimism of its stage's estimate, measured on run
# r11's final netlist at FF against its extraction (scripts/hold_margin_study.tcl),
# as the 0.1 percentile of extracted less estimated slack over endpoints with
# less than 30 ps estimated (40 ps in shift): placement estimate in the function
# view -12.5 ps, global-route estimate -13.0 ps, placement estimate in the shift
# view -9.2 ps (its worst). Run f2 had shown the same order, -2.6 ps on a 10 ps
# margin. Slew keeps the placement stage's margin.
set hold_margin 13
set route_hold_margin 13
set route_slew_margin 10
set shift_hold_margin 10
# Paths from a data input take more. In the same study the worst optimism of
# an endpoint fed by a port was -34.4 ps (scan_in[7] to
# u_ahb_slave.ahb_rdata[13]_reg/SI, shift view, placement estimate), and run
# r12, repaired at the margins above alone, missed hold at sign-off on two
# such paths (record "Release 1.2 candidate, run r12"). The repair sessions
# of the clock stage, the shift view and global route ask those paths for this
# much more (ps) through the constraints' flow_input_hold: 10 + 25 covers
# 34.4 in shift, 13 + 25 in the function view.
set input_hold_margin 25
set setup_margin 0

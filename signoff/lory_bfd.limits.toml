kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2.5

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 0.4, fakeram7_64x28 = 0.4, fakeram_32x46 = 0.4, fakeram7_128x64 = 0.4 }

[[goal]]
figure = "beam_cycles_times_lanes"
value = "bench_beam_cycles * bench_lanes"
max = 512

[[goal]]
figure = "latency_after_second_pass"
value = "bench_latency_cycles - 256 / bench_lanes"
max = 112

# Outline at RTL freeze: 53% starting utilization over a 2:1 core of
# 244.6 x 122.0 um with its margin gives a die of 31,449 um2.
[[goal]]
figure = "die_area_um2"
max = 31500

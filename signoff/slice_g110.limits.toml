# Slice top, speed grade 1.10 GHz: the four lanes and the adaptation partition are hardened blocks, in the outline of the 1.05 GHz grade
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["win_sync_i"]
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Decoded symbols per core cycle, least over the lanes, from the sustained workload: 56.25 GBd per lane over sixteen slices at 1.10 GHz
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 3.196

# The same rate over the sixteen windows after the last sync of the sync run
[[goal]]
figure = "bench_sync_lane_symbols_per_cycle"
min = 3.196

# Outline of the slice, 5:2, from the partitions at 62% with channels of at most 12 um: 438.75 x 175.5 um
[[goal]]
figure = "die_area_um2"
max = 77001

# Slice top, power recovery at 1.05 GHz: the four lanes and the adaptation partition are hardened blocks, in the outline of release 1.3
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[power]
mode = "func"
corner = "TT"
workload = "+test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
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

# Decoded symbols per core cycle, least over the lanes, from the sustained workload
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 3.163

# Outline of the slice, 5:2, from the partitions at 62% with channels of at most 12 um: 438.75 x 175.5 um
[[goal]]
figure = "die_area_um2"
max = 77001

# The same rate over the sixteen windows after the last sync of the sync run
[[goal]]
figure = "bench_sync_lane_symbols_per_cycle"
min = 3.163

# Power at the typical corner over the steady stream of the workload, each partition counted with its own run: release
# 1.3 drew 257.75 mW there (4 x 57.97 + 23.11 + 2.78 of the top), of which the 36 SRAMs 174.22 mW and the logic
# 83.53 mW. At least 10% of the logic less.
[[goal]]
figure = "power_mw"
max = 249.4

# Lane partition, power recovery at 1.05 GHz: placed four times, one constraint set for every position, in the outline of release 1.3
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
mode = "func"
corner = "TT"
workload = "+test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram7_128x64 = 1.8

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline of the lane at 62% starting utilization of the frozen RTL: 82.512 x 149.04 um
[[goal]]
figure = "die_area_um2"
max = 12298

# Power at the typical corner over the steady stream of the workload (steady_start_ns to steady_end_ns): release 1.3
# drew 57.97 mW there, of which the eight SRAMs 38.09 mW and the logic 19.88 mW. At least 10% of the logic less.
[[goal]]
figure = "power_mw"
max = 55.97

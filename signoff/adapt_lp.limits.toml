# Adaptation partition, power recovery at 1.05 GHz, in the outline of release 1.3
kind = "block"
kit = "asap7"
cells = 60000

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
macro_mw.fakeram_256x64 = 2.5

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

# Outline of the adaptation partition at 62% starting utilization of the frozen RTL: 50.544 x 149.04 um
[[goal]]
figure = "die_area_um2"
max = 7534

# Power at the typical corner over the steady stream of the workload (steady_start_ns to steady_end_ns): release 1.3
# drew 23.11 mW there, of which the four SRAMs 21.86 mW and the logic 1.25 mW. At least 10% of the logic less.
[[goal]]
figure = "power_mw"
max = 22.98

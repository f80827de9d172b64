# Lane partition, speed grade 1.10 GHz: placed four times, one constraint set for every position, in the outline of the 1.05 GHz grade
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.8

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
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

# Adaptation partition, speed grade 1.10 GHz, in the outline of the 1.05 GHz grade
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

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

# Outline of the adaptation partition at 62% starting utilization of the frozen RTL: 50.544 x 149.04 um
[[goal]]
figure = "die_area_um2"
max = 7534

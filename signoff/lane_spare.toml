# Lane partition of release 1.2, with spare cells on release 1.1's routed lane
include = "signoff/lane.limits.toml"
design = "designs/lane_eco.json"

# Release 1.1's patched RTL synthesized, for the equivalence check, and the layout that the spare stage wrote
[files]
synth = "build/lane_eco/synth.v"
def = "build/lane_spare/final.def"
gds = "build/lane_spare/final.gds"

# Only the spare groups are placed and only their tie nets are routed
[frozen]
start = "build/lane_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds spare cells on free sites of release 1.1's lane and keeps the rest of its layout; the spare flip-flops, whose clock pins are tied low and on no clock net, are left out of the clock tree's list of sinks"
except = ["spare_g*_dff_*"]

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The memory of the other partition, which the slice testbench around this one holds
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.sv"]

# Drivers and loads at the pins
[[timing.port]]
name = ["llr_*"]
load_ff = 10

# Partition budgets: one register and its wire inside, 75% of the period outside. The hold shares of the
# one rebudget are 20 ps for the settings and the reset (2.2% of the 952 ps period) and 15 ps for the
# exchange and the table bus (1.6%); the other inputs keep none.
[[timing.port]]
name = ["*"]
input_pct = [2.2, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xt_west_i*", "xt_east_i*", "tbl_valid_i", "tbl_addr_i*", "tbl_data_i*", "tbl_commit_i"]
input_pct = [1.6, 75.0]

[[timing.port]]
name = ["smp_*", "scan_in_i*"]
input_pct = [0.0, 75.0]

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low"

# Figures of the spare stage against release 1.1's lane, as derived in the implementation notes (section Spare cells):
# whole groups of 24 cells, ties included, and the two tie nets of each group routed
[[goal]]
figure = "cells_added"
min = 384
max = 384

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# Adaptation partition of release 1.2, with spare cells on the routed adapt of releases 1.0 and 1.1
include = "signoff/adapt.limits.toml"
design = "designs/adapt.json"

# The RTL synthesized, for the equivalence check, and the layout that the spare stage wrote
[files]
synth = "build/adapt/synth.v"
def = "build/adapt_spare/final.def"
gds = "build/adapt_spare/final.gds"

# Only the spare groups are placed and only their tie nets are routed
[frozen]
start = "build/adapt/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds spare cells on free sites of the adapt that releases 1.0 and 1.1 share and keeps the rest of its layout; the spare flip-flops, whose clock pins are tied low and on no clock net, are left out of the clock tree's list of sinks"
except = ["spare_g*_dff_*"]

[[mode]]
name = "func"
sdc = ["constraints/adapt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adapt/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The memory of the other partition, which the slice testbench around this one holds
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.sv"]

# Partition budgets: one register and its wire inside, 75% of the period outside. The hold share of the
# one rebudget is 20 ps for the statistics and the busy flags (2.2% of the 952 ps period); the other
# inputs keep none.
[[timing.port]]
name = ["*"]
input_pct = [2.2, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_core_ni", "cfg_*", "reg_*_i*", "scan_in_i*"]
input_pct = [0.0, 75.0]

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low"

# Register bus bits that no adapt register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata_i[14]", "reg_wdata_i[15]", "reg_wdata_i[16]", "reg_wdata_i[17]", "reg_wdata_i[18]", "reg_wdata_i[19]", "reg_wdata_i[20]", "reg_wdata_i[21]", "reg_wdata_i[22]", "reg_wdata_i[23]", "reg_wdata_i[24]", "reg_wdata_i[25]", "reg_wdata_i[26]", "reg_wdata_i[27]", "reg_wdata_i[28]", "reg_wdata_i[29]", "reg_wdata_i[30]", "reg_wdata_i[31]"]
reason = "the register bus carries 32-bit words, and the widest adapt register field (COEF) ends at bit 13, so bits 14 to 31 of the write data are unread"

# Figures of the spare stage against the adapt of releases 1.0 and 1.1, as derived in the implementation notes (section Spare cells):
# whole groups of 24 cells, ties included, and the two tie nets of each group routed
[[goal]]
figure = "cells_added"
min = 216
max = 216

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
max = 18

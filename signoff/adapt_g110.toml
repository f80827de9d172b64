# Adaptation partition of release 1.4, the 1.10 GHz grade of release 1.3, laid out again from synthesis in release 1.3's outline
include = "signoff/adapt_g110.limits.toml"
design = "designs/adapt_g110.json"

# The grade's synthesized netlist, for the equivalence check, and the layout that the spare stage wrote
[files]
synth = "build/adapt_g110/synth.v"
def = "build/adapt_g110_spare/final.def"
gds = "build/adapt_g110_spare/final.gds"

# The footprint of release 1.3's adapt, which is release 1.2's spare adapt; placement, trees and wires are free
[frozen]
start = "build/adapt_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade must drop into the chip's floorplan in place of release 1.3's adapt, so it keeps that adapt's outline, pins and pin order and is laid out again inside them"

[[mode]]
name = "func"
sdc = ["constraints/adapt/func.sdc"]
vars = { GRADE = "g110" }

[[mode]]
name = "shift"
sdc = ["constraints/adapt/shift.sdc"]
vars = { GRADE = "g110" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The memory of the other partition, which the slice testbench around this one holds
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.sv"]

# Partition budgets: one register and its wire inside, 75% of the period outside, which the constraints take from
# the grade's period (681.75 ps of 909 ps). The hold share of the budget set is 20 ps for the statistics and the
# busy flags, and the other inputs keep none. Hold shares are not shares of the period, so the inputs' budgets are in ns.
[[timing.port]]
name = ["*"]
input_ns = [0.020, 0.68175]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_core_ni", "cfg_*", "reg_*_i*", "scan_in_i*"]
input_ns = [0.0, 0.68175]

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

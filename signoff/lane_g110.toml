# Lane partition of release 1.4, the 1.10 GHz grade of release 1.3, laid out again from synthesis in release 1.3's outline
include = "signoff/lane_g110.limits.toml"
design = "designs/lane_g110.json"

# The grade's synthesized netlist, for the equivalence check, and the layout that the spare stage wrote
[files]
synth = "build/lane_g110/synth.v"
def = "build/lane_g110_spare/final.def"
gds = "build/lane_g110_spare/final.gds"

# The footprint of release 1.3's lane, which is release 1.2's spare lane; placement, trees and wires are free
[frozen]
start = "build/lane_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade must drop into the chip's floorplan in place of release 1.3's lane, so it keeps that lane's outline, pins and pin order and is laid out again inside them"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]
vars = { GRADE = "g110" }

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]
vars = { GRADE = "g110" }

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

# Partition budgets: one register and its wire inside, 75% of the period outside, which the constraints take from
# the grade's period (681.75 ps of 909 ps). The hold shares of the budget set are 20 ps for the settings and the
# reset and 15 ps for the exchange and the table bus, and the other inputs keep none. Hold shares are not shares
# of the period, so the inputs' budgets are in ns.
[[timing.port]]
name = ["*"]
input_ns = [0.020, 0.68175]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xt_west_i*", "xt_east_i*", "tbl_valid_i", "tbl_addr_i*", "tbl_data_i*", "tbl_commit_i"]
input_ns = [0.015, 0.68175]

[[timing.port]]
name = ["smp_*", "scan_in_i*"]
input_ns = [0.0, 0.68175]

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low"

# Slice top of releases 1.4.1 and 1.4.2: release 1.4 with the register crossing mended, the top laid out again from synthesis beside release 1.4's partitions
include = "signoff/slice_g110.limits.toml"
design = "designs/slice_crossing_g110.json"

# The crossing's patched RTL synthesized, for the equivalence check, and the layout that the spare stage wrote
[files]
synth = "build/slice_crossing_g110/synth.v"
def = "build/slice_crossing_g110_spare/final.def"
gds = "build/slice_crossing_g110_spare/final.gds"

# The footprint of the top it replaces; placement, trees and wires are free
[frozen]
start = "build/slice_g110_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the mended top must drop into the chip's floorplan in place of release 1.4's, so it keeps that top's outline, pins and pin order and is laid out again inside them"

[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]
vars = { GRADE = "g110" }

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]
vars = { GRADE = "g110" }

# Memories inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Hardened partitions
[[macro]]
name = "mlsd_lane"
lef = "build/lane_g110_spare/lane.lef"
gds = "build/lane_g110_spare/final.gds"
lib = { slow = "build/lane_g110_spare/lane_SS.lib", typical = "build/lane_g110_spare/lane_TT.lib", fast = "build/lane_g110_spare/lane_FF.lib" }
report = "build/signoff/lane_g110/report.json"

[[macro]]
name = "mlsd_adapt"
lef = "build/adapt_g110_spare/adapt.lef"
gds = "build/adapt_g110_spare/final.gds"
lib = { slow = "build/adapt_g110_spare/adapt_SS.lib", typical = "build/adapt_g110_spare/adapt_TT.lib", fast = "build/adapt_g110_spare/adapt_FF.lib" }
report = "build/signoff/adapt_g110/report.json"

# Supply bumps over the slice, written by scripts/bump_map.tcl from the plan: each rail every
# 40.0 um, with feed points every 2.0 um along the M9 strap under each 16.0 um pad
[power]
sources.VDD = [
  ["M9", 10.540, 3.540],
  ["M9", 10.540, 5.540],
  ["M9", 10.540, 7.540],
  ["M9", 10.540, 9.540],
  ["M9", 10.540, 11.540],
  ["M9", 10.540, 13.540],
  ["M9", 10.540, 15.540],
  ["M9", 10.540, 17.540],
  ["M9", 10.540, 43.540],
  ["M9", 10.540, 45.540],
  ["M9", 10.540, 47.540],
  ["M9", 10.540, 49.540],
  ["M9", 10.540, 51.540],
  ["M9", 10.540, 53.540],
  ["M9", 10.540, 55.540],
  ["M9", 10.540, 57.540],
  ["M9", 10.540, 83.540],
  ["M9", 10.540, 85.540],
  ["M9", 10.540, 87.540],
  ["M9", 10.540, 89.540],
  ["M9", 10.540, 91.540],
  ["M9", 10.540, 93.540],
  ["M9", 10.540, 95.540],
  ["M9", 10.540, 97.540],
  ["M9", 10.540, 123.540],
  ["M9", 10.540, 125.540],
  ["M9", 10.540, 127.540],
  ["M9", 10.540, 129.540],
  ["M9", 10.540, 131.540],
  ["M9", 10.540, 133.540],
  ["M9", 10.540, 135.540],
  ["M9", 10.540, 137.540],
  ["M9", 50.540, 3.540],
  ["M9", 50.540, 5.540],
  ["M9", 50.540, 7.540],
  ["M9", 50.540, 9.540],
  ["M9", 50.540, 11.540],
  ["M9", 50.540, 13.540],
  ["M9", 50.540, 15.540],
  ["M9", 50.540, 17.540],
  ["M9", 50.540, 43.540],
  ["M9", 50.540, 45.540],
  ["M9", 50.540, 47.540],
  ["M9", 50.540, 49.540],
  ["M9", 50.540, 51.540],
  ["M9", 50.540, 53.540],
  ["M9", 50.540, 55.540],
  ["M9", 50.540, 57.540],
  ["M9", 50.540, 83.540],
  ["M9", 50.540, 85.540],
  ["M9", 50.540, 87.540],
  ["M9", 50.540, 89.540],
  ["M9", 50.540, 91.540],
  ["M9", 50.540, 93.540],
  ["M9", 50.540, 95.540],
  ["M9", 50.540, 97.540],
  ["M9", 50.540, 123.540],
  ["M9", 50.540, 125.540],
  ["M9", 50.540, 127.540],
  ["M9", 50.540, 129.540],
  ["M9", 50.540, 131.540],
  ["M9", 50.540, 133.540],
  ["M9", 50.540, 135.540],
  ["M9", 50.540, 137.540],
  ["M9", 90.540, 3.540],
  ["M9", 90.540, 5.540],
  ["M9", 90.540, 7.540],
  ["M9", 90.540, 9.540],
  ["M9", 90.540, 11.540],
  ["M9", 90.540, 13.540],
  ["M9", 90.540, 15.540],
  ["M9", 90.540, 17.540],
  ["M9", 90.540, 43.540],
  ["M9", 90.540, 45.540],
  ["M9", 90.540, 47.540],
  ["M9", 90.540, 49.540],
  ["M9", 90.540, 51.540],
  ["M9", 90.540, 53.540],
  ["M9", 90.540, 55.540],
  ["M9", 90.540, 57.540],
  ["M9", 90.540, 83.540],
  ["M9", 90.540, 85.540],
  ["M9", 90.540, 87.540],
  ["M9", 90.540, 89.540],
  ["M9", 90.540, 91.540],
  ["M9", 90.540, 93.540],
  ["M9", 90.540, 95.540],
  ["M9", 90.540, 97.540],
  ["M9", 90.540, 123.540],
  ["M9", 90.540, 125.540],
  ["M9", 90.540, 127.540],
  ["M9", 90.540, 129.540],
  ["M9", 90.540, 131.540],
  ["M9", 90.540, 133.540],
  ["M9", 90.540, 135.540],
  ["M9", 90.540, 137.540],
  ["M9", 130.540, 3.540],
  ["M9", 130.540, 5.540],
  ["M9", 130.540, 7.540],
  ["M9", 130.540, 9.540],
  ["M9", 130.540, 11.540],
  ["M9", 130.540, 13.540],
  ["M9", 130.540, 15.540],
  ["M9", 130.540, 17.540],
  ["M9", 130.540, 43.540],
  ["M9", 130.540, 45.540],
  ["M9", 130.540, 47.540],
  ["M9", 130.540, 49.540],
  ["M9", 130.540, 51.540],
  ["M9", 130.540, 53.540],
  ["M9", 130.540, 55.540],
  ["M9", 130.540, 57.540],
  ["M9", 130.540, 83.540],
  ["M9", 130.540, 85.540],
  ["M9", 130.540, 87.540],
  ["M9", 130.540, 89.540],
  ["M9", 130.540, 91.540],
  ["M9", 130.540, 93.540],
  ["M9", 130.540, 95.540],
  ["M9", 130.540, 97.540],
  ["M9", 130.540, 123.540],
  ["M9", 130.540, 125.540],
  ["M9", 130.540, 127.540],
  ["M9", 130.540, 129.540],
  ["M9", 130.540, 131.540],
  ["M9", 130.540, 133.540],
  ["M9", 130.540, 135.540],
  ["M9", 130.540, 137.540],
  ["M9", 170.540, 3.540],
  ["M9", 170.540, 5.540],
  ["M9", 170.540, 7.540],
  ["M9", 170.540, 9.540],
  ["M9", 170.540, 11.540],
  ["M9", 170.540, 13.540],
  ["M9", 170.540, 15.540],
  ["M9", 170.540, 17.540],
  ["M9", 170.540, 43.540],
  ["M9", 170.540, 45.540],
  ["M9", 170.540, 47.540],
  ["M9", 170.540, 49.540],
  ["M9", 170.540, 51.540],
  ["M9", 170.540, 53.540],
  ["M9", 170.540, 55.540],
  ["M9", 170.540, 57.540],
  ["M9", 170.540, 83.540],
  ["M9", 170.540, 85.540],
  ["M9", 170.540, 87.540],
  ["M9", 170.540, 89.540],
  ["M9", 170.540, 91.540],
  ["M9", 170.540, 93.540],
  ["M9", 170.540, 95.540],
  ["M9", 170.540, 97.540],
  ["M9", 170.540, 123.540],
  ["M9", 170.540, 125.540],
  ["M9", 170.540, 127.540],
  ["M9", 170.540, 129.540],
  ["M9", 170.540, 131.540],
  ["M9", 170.540, 133.540],
  ["M9", 170.540, 135.540],
  ["M9", 170.540, 137.540],
  ["M9", 210.540, 3.540],
  ["M9", 210.540, 5.540],
  ["M9", 210.540, 7.540],
  ["M9", 210.540, 9.540],
  ["M9", 210.540, 11.540],
  ["M9", 210.540, 13.540],
  ["M9", 210.540, 15.540],
  ["M9", 210.540, 17.540],
  ["M9", 210.540, 43.540],
  ["M9", 210.540, 45.540],
  ["M9", 210.540, 47.540],
  ["M9", 210.540, 49.540],
  ["M9", 210.540, 51.540],
  ["M9", 210.540, 53.540],
  ["M9", 210.540, 55.540],
  ["M9", 210.540, 57.540],
  ["M9", 210.540, 83.540],
  ["M9", 210.540, 85.540],
  ["M9", 210.540, 87.540],
  ["M9", 210.540, 89.540],
  ["M9", 210.540, 91.540],
  ["M9", 210.540, 93.540],
  ["M9", 210.540, 95.540],
  ["M9", 210.540, 97.540],
  ["M9", 210.540, 123.540],
  ["M9", 210.540, 125.540],
  ["M9", 210.540, 127.540],
  ["M9", 210.540, 129.540],
  ["M9", 210.540, 131.540],
  ["M9", 210.540, 133.540],
  ["M9", 210.540, 135.540],
  ["M9", 210.540, 137.540],
  ["M9", 250.540, 3.540],
  ["M9", 250.540, 5.540],
  ["M9", 250.540, 7.540],
  ["M9", 250.540, 9.540],
  ["M9", 250.540, 11.540],
  ["M9", 250.540, 13.540],
  ["M9", 250.540, 15.540],
  ["M9", 250.540, 17.540],
  ["M9", 250.540, 43.540],
  ["M9", 250.540, 45.540],
  ["M9", 250.540, 47.540],
  ["M9", 250.540, 49.540],
  ["M9", 250.540, 51.540],
  ["M9", 250.540, 53.540],
  ["M9", 250.540, 55.540],
  ["M9", 250.540, 57.540],
  ["M9", 250.540, 83.540],
  ["M9", 250.540, 85.540],
  ["M9", 250.540, 87.540],
  ["M9", 250.540, 89.540],
  ["M9", 250.540, 91.540],
  ["M9", 250.540, 93.540],
  ["M9", 250.540, 95.540],
  ["M9", 250.540, 97.540],
  ["M9", 250.540, 123.540],
  ["M9", 250.540, 125.540],
  ["M9", 250.540, 127.540],
  ["M9", 250.540, 129.540],
  ["M9", 250.540, 131.540],
  ["M9", 250.540, 133.540],
  ["M9", 250.540, 135.540],
  ["M9", 250.540, 137.540],
  ["M9", 290.540, 3.540],
  ["M9", 290.540, 5.540],
  ["M9", 290.540, 7.540],
  ["M9", 290.540, 9.540],
  ["M9", 290.540, 11.540],
  ["M9", 290.540, 13.540],
  ["M9", 290.540, 15.540],
  ["M9", 290.540, 17.540],
  ["M9", 290.540, 43.540],
  ["M9", 290.540, 45.540],
  ["M9", 290.540, 47.540],
  ["M9", 290.540, 49.540],
  ["M9", 290.540, 51.540],
  ["M9", 290.540, 53.540],
  ["M9", 290.540, 55.540],
  ["M9", 290.540, 57.540],
  ["M9", 290.540, 83.540],
  ["M9", 290.540, 85.540],
  ["M9", 290.540, 87.540],
  ["M9", 290.540, 89.540],
  ["M9", 290.540, 91.540],
  ["M9", 290.540, 93.540],
  ["M9", 290.540, 95.540],
  ["M9", 290.540, 97.540],
  ["M9", 290.540, 123.540],
  ["M9", 290.540, 125.540],
  ["M9", 290.540, 127.540],
  ["M9", 290.540, 129.540],
  ["M9", 290.540, 131.540],
  ["M9", 290.540, 133.540],
  ["M9", 290.540, 135.540],
  ["M9", 290.540, 137.540],
  ["M9", 330.540, 3.540],
  ["M9", 330.540, 5.540],
  ["M9", 330.540, 7.540],
  ["M9", 330.540, 9.540],
  ["M9", 330.540, 11.540],
  ["M9", 330.540, 13.540],
  ["M9", 330.540, 15.540],
  ["M9", 330.540, 17.540],
  ["M9", 330.540, 43.540],
  ["M9", 330.540, 45.540],
  ["M9", 330.540, 47.540],
  ["M9", 330.540, 49.540],
  ["M9", 330.540, 51.540],
  ["M9", 330.540, 53.540],
  ["M9", 330.540, 55.540],
  ["M9", 330.540, 57.540],
  ["M9", 330.540, 83.540],
  ["M9", 330.540, 85.540],
  ["M9", 330.540, 87.540],
  ["M9", 330.540, 89.540],
  ["M9", 330.540, 91.540],
  ["M9", 330.540, 93.540],
  ["M9", 330.540, 95.540],
  ["M9", 330.540, 97.540],
  ["M9", 330.540, 123.540],
  ["M9", 330.540, 125.540],
  ["M9", 330.540, 127.540],
  ["M9", 330.540, 129.540],
  ["M9", 330.540, 131.540],
  ["M9", 330.540, 133.540],
  ["M9", 330.540, 135.540],
  ["M9", 330.540, 137.540],
  ["M9", 370.540, 3.540],
  ["M9", 370.540, 5.540],
  ["M9", 370.540, 7.540],
  ["M9", 370.540, 9.540],
  ["M9", 370.540, 11.540],
  ["M9", 370.540, 13.540],
  ["M9", 370.540, 15.540],
  ["M9", 370.540, 17.540],
  ["M9", 370.540, 43.540],
  ["M9", 370.540, 45.540],
  ["M9", 370.540, 47.540],
  ["M9", 370.540, 49.540],
  ["M9", 370.540, 51.540],
  ["M9", 370.540, 53.540],
  ["M9", 370.540, 55.540],
  ["M9", 370.540, 57.540],
  ["M9", 370.540, 83.540],
  ["M9", 370.540, 85.540],
  ["M9", 370.540, 87.540],
  ["M9", 370.540, 89.540],
  ["M9", 370.540, 91.540],
  ["M9", 370.540, 93.540],
  ["M9", 370.540, 95.540],
  ["M9", 370.540, 97.540],
  ["M9", 370.540, 123.540],
  ["M9", 370.540, 125.540],
  ["M9", 370.540, 127.540],
  ["M9", 370.540, 129.540],
  ["M9", 370.540, 131.540],
  ["M9", 370.540, 133.540],
  ["M9", 370.540, 135.540],
  ["M9", 370.540, 137.540],
  ["M9", 410.540, 3.540],
  ["M9", 410.540, 5.540],
  ["M9", 410.540, 7.540],
  ["M9", 410.540, 9.540],
  ["M9", 410.540, 11.540],
  ["M9", 410.540, 13.540],
  ["M9", 410.540, 15.540],
  ["M9", 410.540, 17.540],
  ["M9", 410.540, 43.540],
  ["M9", 410.540, 45.540],
  ["M9", 410.540, 47.540],
  ["M9", 410.540, 49.540],
  ["M9", 410.540, 51.540],
  ["M9", 410.540, 53.540],
  ["M9", 410.540, 55.540],
  ["M9", 410.540, 57.540],
  ["M9", 410.540, 83.540],
  ["M9", 410.540, 85.540],
  ["M9", 410.540, 87.540],
  ["M9", 410.540, 89.540],
  ["M9", 410.540, 91.540],
  ["M9", 410.540, 93.540],
  ["M9", 410.540, 95.540],
  ["M9", 410.540, 97.540],
  ["M9", 410.540, 123.540],
  ["M9", 410.540, 125.540],
  ["M9", 410.540, 127.540],
  ["M9", 410.540, 129.540],
  ["M9", 410.540, 131.540],
  ["M9", 410.540, 133.540],
  ["M9", 410.540, 135.540],
  ["M9", 410.540, 137.540],
]
sources.VSS = [
  ["M9", 30.540, 23.540],
  ["M9", 30.540, 25.540],
  ["M9", 30.540, 27.540],
  ["M9", 30.540, 29.540],
  ["M9", 30.540, 31.540],
  ["M9", 30.540, 33.540],
  ["M9", 30.540, 35.540],
  ["M9", 30.540, 37.540],
  ["M9", 30.540, 63.540],
  ["M9", 30.540, 65.540],
  ["M9", 30.540, 67.540],
  ["M9", 30.540, 69.540],
  ["M9", 30.540, 71.540],
  ["M9", 30.540, 73.540],
  ["M9", 30.540, 75.540],
  ["M9", 30.540, 77.540],
  ["M9", 30.540, 103.540],
  ["M9", 30.540, 105.540],
  ["M9", 30.540, 107.540],
  ["M9", 30.540, 109.540],
  ["M9", 30.540, 111.540],
  ["M9", 30.540, 113.540],
  ["M9", 30.540, 115.540],
  ["M9", 30.540, 117.540],
  ["M9", 30.540, 143.540],
  ["M9", 30.540, 145.540],
  ["M9", 30.540, 147.540],
  ["M9", 30.540, 149.540],
  ["M9", 30.540, 151.540],
  ["M9", 30.540, 153.540],
  ["M9", 30.540, 155.540],
  ["M9", 30.540, 157.540],
  ["M9", 70.540, 23.540],
  ["M9", 70.540, 25.540],
  ["M9", 70.540, 27.540],
  ["M9", 70.540, 29.540],
  ["M9", 70.540, 31.540],
  ["M9", 70.540, 33.540],
  ["M9", 70.540, 35.540],
  ["M9", 70.540, 37.540],
  ["M9", 70.540, 63.540],
  ["M9", 70.540, 65.540],
  ["M9", 70.540, 67.540],
  ["M9", 70.540, 69.540],
  ["M9", 70.540, 71.540],
  ["M9", 70.540, 73.540],
  ["M9", 70.540, 75.540],
  ["M9", 70.540, 77.540],
  ["M9", 70.540, 103.540],
  ["M9", 70.540, 105.540],
  ["M9", 70.540, 107.540],
  ["M9", 70.540, 109.540],
  ["M9", 70.540, 111.540],
  ["M9", 70.540, 113.540],
  ["M9", 70.540, 115.540],
  ["M9", 70.540, 117.540],
  ["M9", 70.540, 143.540],
  ["M9", 70.540, 145.540],
  ["M9", 70.540, 147.540],
  ["M9", 70.540, 149.540],
  ["M9", 70.540, 151.540],
  ["M9", 70.540, 153.540],
  ["M9", 70.540, 155.540],
  ["M9", 70.540, 157.540],
  ["M9", 110.540, 23.540],
  ["M9", 110.540, 25.540],
  ["M9", 110.540, 27.540],
  ["M9", 110.540, 29.540],
  ["M9", 110.540, 31.540],
  ["M9", 110.540, 33.540],
  ["M9", 110.540, 35.540],
  ["M9", 110.540, 37.540],
  ["M9", 110.540, 63.540],
  ["M9", 110.540, 65.540],
  ["M9", 110.540, 67.540],
  ["M9", 110.540, 69.540],
  ["M9", 110.540, 71.540],
  ["M9", 110.540, 73.540],
  ["M9", 110.540, 75.540],
  ["M9", 110.540, 77.540],
  ["M9", 110.540, 103.540],
  ["M9", 110.540, 105.540],
  ["M9", 110.540, 107.540],
  ["M9", 110.540, 109.540],
  ["M9", 110.540, 111.540],
  ["M9", 110.540, 113.540],
  ["M9", 110.540, 115.540],
  ["M9", 110.540, 117.540],
  ["M9", 110.540, 143.540],
  ["M9", 110.540, 145.540],
  ["M9", 110.540, 147.540],
  ["M9", 110.540, 149.540],
  ["M9", 110.540, 151.540],
  ["M9", 110.540, 153.540],
  ["M9", 110.540, 155.540],
  ["M9", 110.540, 157.540],
  ["M9", 150.540, 23.540],
  ["M9", 150.540, 25.540],
  ["M9", 150.540, 27.540],
  ["M9", 150.540, 29.540],
  ["M9", 150.540, 31.540],
  ["M9", 150.540, 33.540],
  ["M9", 150.540, 35.540],
  ["M9", 150.540, 37.540],
  ["M9", 150.540, 63.540],
  ["M9", 150.540, 65.540],
  ["M9", 150.540, 67.540],
  ["M9", 150.540, 69.540],
  ["M9", 150.540, 71.540],
  ["M9", 150.540, 73.540],
  ["M9", 150.540, 75.540],
  ["M9", 150.540, 77.540],
  ["M9", 150.540, 103.540],
  ["M9", 150.540, 105.540],
  ["M9", 150.540, 107.540],
  ["M9", 150.540, 109.540],
  ["M9", 150.540, 111.540],
  ["M9", 150.540, 113.540],
  ["M9", 150.540, 115.540],
  ["M9", 150.540, 117.540],
  ["M9", 150.540, 143.540],
  ["M9", 150.540, 145.540],
  ["M9", 150.540, 147.540],
  ["M9", 150.540, 149.540],
  ["M9", 150.540, 151.540],
  ["M9", 150.540, 153.540],
  ["M9", 150.540, 155.540],
  ["M9", 150.540, 157.540],
  ["M9", 190.540, 23.540],
  ["M9", 190.540, 25.540],
  ["M9", 190.540, 27.540],
  ["M9", 190.540, 29.540],
  ["M9", 190.540, 31.540],
  ["M9", 190.540, 33.540],
  ["M9", 190.540, 35.540],
  ["M9", 190.540, 37.540],
  ["M9", 190.540, 63.540],
  ["M9", 190.540, 65.540],
  ["M9", 190.540, 67.540],
  ["M9", 190.540, 69.540],
  ["M9", 190.540, 71.540],
  ["M9", 190.540, 73.540],
  ["M9", 190.540, 75.540],
  ["M9", 190.540, 77.540],
  ["M9", 190.540, 103.540],
  ["M9", 190.540, 105.540],
  ["M9", 190.540, 107.540],
  ["M9", 190.540, 109.540],
  ["M9", 190.540, 111.540],
  ["M9", 190.540, 113.540],
  ["M9", 190.540, 115.540],
  ["M9", 190.540, 117.540],
  ["M9", 190.540, 143.540],
  ["M9", 190.540, 145.540],
  ["M9", 190.540, 147.540],
  ["M9", 190.540, 149.540],
  ["M9", 190.540, 151.540],
  ["M9", 190.540, 153.540],
  ["M9", 190.540, 155.540],
  ["M9", 190.540, 157.540],
  ["M9", 230.540, 23.540],
  ["M9", 230.540, 25.540],
  ["M9", 230.540, 27.540],
  ["M9", 230.540, 29.540],
  ["M9", 230.540, 31.540],
  ["M9", 230.540, 33.540],
  ["M9", 230.540, 35.540],
  ["M9", 230.540, 37.540],
  ["M9", 230.540, 63.540],
  ["M9", 230.540, 65.540],
  ["M9", 230.540, 67.540],
  ["M9", 230.540, 69.540],
  ["M9", 230.540, 71.540],
  ["M9", 230.540, 73.540],
  ["M9", 230.540, 75.540],
  ["M9", 230.540, 77.540],
  ["M9", 230.540, 103.540],
  ["M9", 230.540, 105.540],
  ["M9", 230.540, 107.540],
  ["M9", 230.540, 109.540],
  ["M9", 230.540, 111.540],
  ["M9", 230.540, 113.540],
  ["M9", 230.540, 115.540],
  ["M9", 230.540, 117.540],
  ["M9", 230.540, 143.540],
  ["M9", 230.540, 145.540],
  ["M9", 230.540, 147.540],
  ["M9", 230.540, 149.540],
  ["M9", 230.540, 151.540],
  ["M9", 230.540, 153.540],
  ["M9", 230.540, 155.540],
  ["M9", 230.540, 157.540],
  ["M9", 270.540, 23.540],
  ["M9", 270.540, 25.540],
  ["M9", 270.540, 27.540],
  ["M9", 270.540, 29.540],
  ["M9", 270.540, 31.540],
  ["M9", 270.540, 33.540],
  ["M9", 270.540, 35.540],
  ["M9", 270.540, 37.540],
  ["M9", 270.540, 63.540],
  ["M9", 270.540, 65.540],
  ["M9", 270.540, 67.540],
  ["M9", 270.540, 69.540],
  ["M9", 270.540, 71.540],
  ["M9", 270.540, 73.540],
  ["M9", 270.540, 75.540],
  ["M9", 270.540, 77.540],
  ["M9", 270.540, 103.540],
  ["M9", 270.540, 105.540],
  ["M9", 270.540, 107.540],
  ["M9", 270.540, 109.540],
  ["M9", 270.540, 111.540],
  ["M9", 270.540, 113.540],
  ["M9", 270.540, 115.540],
  ["M9", 270.540, 117.540],
  ["M9", 270.540, 143.540],
  ["M9", 270.540, 145.540],
  ["M9", 270.540, 147.540],
  ["M9", 270.540, 149.540],
  ["M9", 270.540, 151.540],
  ["M9", 270.540, 153.540],
  ["M9", 270.540, 155.540],
  ["M9", 270.540, 157.540],
  ["M9", 310.540, 23.540],
  ["M9", 310.540, 25.540],
  ["M9", 310.540, 27.540],
  ["M9", 310.540, 29.540],
  ["M9", 310.540, 31.540],
  ["M9", 310.540, 33.540],
  ["M9", 310.540, 35.540],
  ["M9", 310.540, 37.540],
  ["M9", 310.540, 63.540],
  ["M9", 310.540, 65.540],
  ["M9", 310.540, 67.540],
  ["M9", 310.540, 69.540],
  ["M9", 310.540, 71.540],
  ["M9", 310.540, 73.540],
  ["M9", 310.540, 75.540],
  ["M9", 310.540, 77.540],
  ["M9", 310.540, 103.540],
  ["M9", 310.540, 105.540],
  ["M9", 310.540, 107.540],
  ["M9", 310.540, 109.540],
  ["M9", 310.540, 111.540],
  ["M9", 310.540, 113.540],
  ["M9", 310.540, 115.540],
  ["M9", 310.540, 117.540],
  ["M9", 310.540, 143.540],
  ["M9", 310.540, 145.540],
  ["M9", 310.540, 147.540],
  ["M9", 310.540, 149.540],
  ["M9", 310.540, 151.540],
  ["M9", 310.540, 153.540],
  ["M9", 310.540, 155.540],
  ["M9", 310.540, 157.540],
  ["M9", 350.540, 23.540],
  ["M9", 350.540, 25.540],
  ["M9", 350.540, 27.540],
  ["M9", 350.540, 29.540],
  ["M9", 350.540, 31.540],
  ["M9", 350.540, 33.540],
  ["M9", 350.540, 35.540],
  ["M9", 350.540, 37.540],
  ["M9", 350.540, 63.540],
  ["M9", 350.540, 65.540],
  ["M9", 350.540, 67.540],
  ["M9", 350.540, 69.540],
  ["M9", 350.540, 71.540],
  ["M9", 350.540, 73.540],
  ["M9", 350.540, 75.540],
  ["M9", 350.540, 77.540],
  ["M9", 350.540, 103.540],
  ["M9", 350.540, 105.540],
  ["M9", 350.540, 107.540],
  ["M9", 350.540, 109.540],
  ["M9", 350.540, 111.540],
  ["M9", 350.540, 113.540],
  ["M9", 350.540, 115.540],
  ["M9", 350.540, 117.540],
  ["M9", 350.540, 143.540],
  ["M9", 350.540, 145.540],
  ["M9", 350.540, 147.540],
  ["M9", 350.540, 149.540],
  ["M9", 350.540, 151.540],
  ["M9", 350.540, 153.540],
  ["M9", 350.540, 155.540],
  ["M9", 350.540, 157.540],
  ["M9", 390.540, 23.540],
  ["M9", 390.540, 25.540],
  ["M9", 390.540, 27.540],
  ["M9", 390.540, 29.540],
  ["M9", 390.540, 31.540],
  ["M9", 390.540, 33.540],
  ["M9", 390.540, 35.540],
  ["M9", 390.540, 37.540],
  ["M9", 390.540, 63.540],
  ["M9", 390.540, 65.540],
  ["M9", 390.540, 67.540],
  ["M9", 390.540, 69.540],
  ["M9", 390.540, 71.540],
  ["M9", 390.540, 73.540],
  ["M9", 390.540, 75.540],
  ["M9", 390.540, 77.540],
  ["M9", 390.540, 103.540],
  ["M9", 390.540, 105.540],
  ["M9", 390.540, 107.540],
  ["M9", 390.540, 109.540],
  ["M9", 390.540, 111.540],
  ["M9", 390.540, 113.540],
  ["M9", 390.540, 115.540],
  ["M9", 390.540, 117.540],
  ["M9", 390.540, 143.540],
  ["M9", 390.540, 145.540],
  ["M9", 390.540, 147.540],
  ["M9", 390.540, 149.540],
  ["M9", 390.540, 151.540],
  ["M9", 390.540, 153.540],
  ["M9", 390.540, 155.540],
  ["M9", 390.540, 157.540],
  ["M9", 430.540, 23.540],
  ["M9", 430.540, 25.540],
  ["M9", 430.540, 27.540],
  ["M9", 430.540, 29.540],
  ["M9", 430.540, 31.540],
  ["M9", 430.540, 33.540],
  ["M9", 430.540, 35.540],
  ["M9", 430.540, 37.540],
  ["M9", 430.540, 63.540],
  ["M9", 430.540, 65.540],
  ["M9", 430.540, 67.540],
  ["M9", 430.540, 69.540],
  ["M9", 430.540, 71.540],
  ["M9", 430.540, 73.540],
  ["M9", 430.540, 75.540],
  ["M9", 430.540, 77.540],
  ["M9", 430.540, 103.540],
  ["M9", 430.540, 105.540],
  ["M9", 430.540, 107.540],
  ["M9", 430.540, 109.540],
  ["M9", 430.540, 111.540],
  ["M9", 430.540, 113.540],
  ["M9", 430.540, 115.540],
  ["M9", 430.540, 117.540],
  ["M9", 430.540, 143.540],
  ["M9", 430.540, 145.540],
  ["M9", 430.540, 147.540],
  ["M9", 430.540, 149.540],
  ["M9", 430.540, 151.540],
  ["M9", 430.540, 153.540],
  ["M9", 430.540, 155.540],
  ["M9", 430.540, 157.540],
]

[sim]
models = ["sim/ICGx1_ASAP7_75t_R.sv"]

# HRESETn is released on a fabric edge, so it is timed like the bus
[[timing.port]]
name = ["rst_fabric_ni"]
modes = ["func"]
input_ns = [0.0, 1.25]

# Scan ports in functional operation, a quarter of their clock's period outside
[[timing.port]]
name = ["scan_in_i*", "scan_out_o*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port while shifting, two fifths of the scan period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at the pins
[[timing.port]]
name = ["llr_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Asynchronous core reset
[[crossing]]
scheme = "reset"
from = ["rst_core_ni"]
modes = ["func"]
reason = "rst_core_ni is asynchronous and enters only the two-stage reset synchronizer, which scan mode bypasses"

# Register handshake between the fabric and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_reg.ack_q"]
modes = ["func"]
reason = "the request and acknowledge toggles of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.link_q", "u_reset.active_q"]
modes = ["func"]
reason = "each domain's reset state enters the other through a two-stage synchronizer, so that either reset clears both ends of the handshake; the fabric side drops the link a whole fabric cycle before it clears the request, so that the core never sees the request fall while the link stands"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q", "u_ahb.wdata_q", "u_ahb.write_q"]
modes = ["func"]
reason = "the access is held from the request toggle until the acknowledge, and the core takes it only once the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg.rdata_q"]
to = ["u_ahb.hrdata_q"]
modes = ["func"]
reason = "the read data is held from the acknowledge toggle until the next request, and the fabric side takes it only once the synchronized acknowledge matches its request"

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst_i", "ahb_hprot_i", "ahb_htrans_i[0]"]
reason = "every beat of a burst is a transfer of its own and every access gets the same response, so HBURST and HPROT are unread, and HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

# Slice top
include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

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
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_SS.lib", typical = "build/lane/lane_TT.lib", fast = "build/lane/lane_FF.lib" }

[[macro]]
name = "mlsd_adapt"
lef = "build/adapt/adapt.lef"
gds = "build/adapt/final.gds"
lib = { slow = "build/adapt/adapt_SS.lib", typical = "build/adapt/adapt_TT.lib", fast = "build/adapt/adapt_FF.lib" }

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
reason = "each domain's reset state enters the other through a two-stage synchronizer, so that either reset clears both ends of the handshake"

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

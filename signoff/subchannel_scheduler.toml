# Subchannel scheduler partition, hardened once and placed four times
include = "signoff/subchannel_scheduler.limits.toml"
design = "designs/subchannel_scheduler.json"
patience = 3

[files]
synth = "build/subchannel_scheduler/synth.v"
def = "build/subchannel_scheduler/final.def"
gds = "build/subchannel_scheduler/final.gds"

# Port budgets: the top's register and wires take 60% of the period outside
# the partition, and every partition port is registered inside it.
[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "sram_2p_128x64"
lef = "views/sram_2p_128x64.lef"
lib = { slow = "views/sram_2p_128x64_SS.lib", typical = "views/sram_2p_128x64_TT.lib", fast = "views/sram_2p_128x64_FF.lib" }
model = ["views/sram_fault_pkg.sv", "views/sram_2p_128x64.v"]

# The trackers' macro sits in the rest of the RTL that the bench runs around
# the partition, so the bench needs its model.
[[macro]]
name = "sram_1p_256x64"
lef = "views/sram_1p_256x64.lef"
lib = { slow = "views/sram_1p_256x64_SS.lib", typical = "views/sram_1p_256x64_TT.lib", fast = "views/sram_1p_256x64_FF.lib" }
model = ["views/sram_1p_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/subchannel_scheduler.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subchannel_scheduler.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Bannerstone-SCH top level with its four subchannel partitions
include = "signoff/bannerstone_sch.limits.toml"
design = "designs/bannerstone_sch.json"
patience = 3

[files]
synth = "build/bannerstone_sch/synth.v"
def = "build/bannerstone_sch/final.def"
gds = "build/bannerstone_sch/final.gds"

# Shift mode has no budget of the specification's: every port is held to the
# tightest of the functional ones, which the tester's 10 ns cycle covers.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 0.36]
output_ns = [0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "sram_1p_256x64"
lef = "views/sram_1p_256x64.lef"
lib = { slow = "views/sram_1p_256x64_SS.lib", typical = "views/sram_1p_256x64_TT.lib", fast = "views/sram_1p_256x64_FF.lib" }
model = ["views/sram_fault_pkg.sv", "views/sram_1p_256x64.v"]

[[macro]]
name = "sram_2p_128x64"
lef = "views/sram_2p_128x64.lef"
lib = { slow = "views/sram_2p_128x64_SS.lib", typical = "views/sram_2p_128x64_TT.lib", fast = "views/sram_2p_128x64_FF.lib" }
model = ["views/sram_2p_128x64.v"]

[[macro]]
name = "subchannel_scheduler"
lef = "build/handoff/subchannel_scheduler/subchannel_scheduler.lef"
gds = "build/handoff/subchannel_scheduler/subchannel_scheduler.gds"
lib = { slow = "build/handoff/subchannel_scheduler/subchannel_scheduler_SS.lib", typical = "build/handoff/subchannel_scheduler/subchannel_scheduler_TT.lib", fast = "build/handoff/subchannel_scheduler/subchannel_scheduler_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bannerstone_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bannerstone_sch.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

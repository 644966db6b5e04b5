# Bannerstone-SCH top level with its four subchannel partitions
include = "signoff/bannerstone_sch.limits.toml"
design = "designs/bannerstone_sch.json"
patience = 3

[files]
synth = "build/bannerstone_sch/synth.v"
def = "build/bannerstone_sch/final.def"
gds = "build/bannerstone_sch/final.gds"

# Test, clock and reset ports in func mode have no budget of the specification's:
# they get half a cycle outside, as the constraints give them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0, 0.476]
output_ns = [0, 0.476]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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

# Bump feed points on the M9 straps, four along each bump's pad, as the top's power grid stage
# writes them to power_sources.toml in its build folder. They follow the die outline.
[power]
sources.VDD = [
  ["M9", 26.399, 22.470], ["M9", 26.399, 26.470], ["M9", 26.399, 30.470], ["M9", 26.399, 34.470],
  ["M9", 26.399, 118.470], ["M9", 26.399, 122.470], ["M9", 26.399, 126.470], ["M9", 26.399, 130.470],
  ["M9", 26.399, 214.470], ["M9", 26.399, 218.470], ["M9", 26.399, 222.470], ["M9", 26.399, 226.470],
  ["M9", 74.399, 70.470], ["M9", 74.399, 74.470], ["M9", 74.399, 78.470], ["M9", 74.399, 82.470],
  ["M9", 74.399, 166.470], ["M9", 74.399, 170.470], ["M9", 74.399, 174.470], ["M9", 74.399, 178.470],
  ["M9", 122.399, 22.470], ["M9", 122.399, 26.470], ["M9", 122.399, 30.470], ["M9", 122.399, 34.470],
  ["M9", 122.399, 118.470], ["M9", 122.399, 122.470], ["M9", 122.399, 126.470], ["M9", 122.399, 130.470],
  ["M9", 122.399, 214.470], ["M9", 122.399, 218.470], ["M9", 122.399, 222.470], ["M9", 122.399, 226.470],
  ["M9", 170.399, 70.470], ["M9", 170.399, 74.470], ["M9", 170.399, 78.470], ["M9", 170.399, 82.470],
  ["M9", 170.399, 166.470], ["M9", 170.399, 170.470], ["M9", 170.399, 174.470], ["M9", 170.399, 178.470],
  ["M9", 218.399, 22.470], ["M9", 218.399, 26.470], ["M9", 218.399, 30.470], ["M9", 218.399, 34.470],
  ["M9", 218.399, 118.470], ["M9", 218.399, 122.470], ["M9", 218.399, 126.470], ["M9", 218.399, 130.470],
  ["M9", 218.399, 214.470], ["M9", 218.399, 218.470], ["M9", 218.399, 222.470], ["M9", 218.399, 226.470],
  ["M9", 266.399, 70.470], ["M9", 266.399, 74.470], ["M9", 266.399, 78.470], ["M9", 266.399, 82.470],
  ["M9", 266.399, 166.470], ["M9", 266.399, 170.470], ["M9", 266.399, 174.470], ["M9", 266.399, 178.470],
  ["M9", 314.399, 22.470], ["M9", 314.399, 26.470], ["M9", 314.399, 30.470], ["M9", 314.399, 34.470],
  ["M9", 314.399, 118.470], ["M9", 314.399, 122.470], ["M9", 314.399, 126.470], ["M9", 314.399, 130.470],
  ["M9", 314.399, 214.470], ["M9", 314.399, 218.470], ["M9", 314.399, 222.470], ["M9", 314.399, 226.470],
  ["M9", 362.399, 70.470], ["M9", 362.399, 74.470], ["M9", 362.399, 78.470], ["M9", 362.399, 82.470],
  ["M9", 362.399, 166.470], ["M9", 362.399, 170.470], ["M9", 362.399, 174.470], ["M9", 362.399, 178.470],
  ["M9", 410.399, 22.470], ["M9", 410.399, 26.470], ["M9", 410.399, 30.470], ["M9", 410.399, 34.470],
  ["M9", 410.399, 118.470], ["M9", 410.399, 122.470], ["M9", 410.399, 126.470], ["M9", 410.399, 130.470],
  ["M9", 410.399, 214.470], ["M9", 410.399, 218.470], ["M9", 410.399, 222.470], ["M9", 410.399, 226.470],
]
sources.VSS = [
  ["M9", 34.399, 70.470], ["M9", 34.399, 74.470], ["M9", 34.399, 78.470], ["M9", 34.399, 82.470],
  ["M9", 34.399, 166.470], ["M9", 34.399, 170.470], ["M9", 34.399, 174.470], ["M9", 34.399, 178.470],
  ["M9", 82.399, 22.470], ["M9", 82.399, 26.470], ["M9", 82.399, 30.470], ["M9", 82.399, 34.470],
  ["M9", 82.399, 118.470], ["M9", 82.399, 122.470], ["M9", 82.399, 126.470], ["M9", 82.399, 130.470],
  ["M9", 82.399, 214.470], ["M9", 82.399, 218.470], ["M9", 82.399, 222.470], ["M9", 82.399, 226.470],
  ["M9", 130.399, 70.470], ["M9", 130.399, 74.470], ["M9", 130.399, 78.470], ["M9", 130.399, 82.470],
  ["M9", 130.399, 166.470], ["M9", 130.399, 170.470], ["M9", 130.399, 174.470], ["M9", 130.399, 178.470],
  ["M9", 178.399, 22.470], ["M9", 178.399, 26.470], ["M9", 178.399, 30.470], ["M9", 178.399, 34.470],
  ["M9", 178.399, 118.470], ["M9", 178.399, 122.470], ["M9", 178.399, 126.470], ["M9", 178.399, 130.470],
  ["M9", 178.399, 214.470], ["M9", 178.399, 218.470], ["M9", 178.399, 222.470], ["M9", 178.399, 226.470],
  ["M9", 226.399, 70.470], ["M9", 226.399, 74.470], ["M9", 226.399, 78.470], ["M9", 226.399, 82.470],
  ["M9", 226.399, 166.470], ["M9", 226.399, 170.470], ["M9", 226.399, 174.470], ["M9", 226.399, 178.470],
  ["M9", 274.399, 22.470], ["M9", 274.399, 26.470], ["M9", 274.399, 30.470], ["M9", 274.399, 34.470],
  ["M9", 274.399, 118.470], ["M9", 274.399, 122.470], ["M9", 274.399, 126.470], ["M9", 274.399, 130.470],
  ["M9", 274.399, 214.470], ["M9", 274.399, 218.470], ["M9", 274.399, 222.470], ["M9", 274.399, 226.470],
  ["M9", 322.399, 70.470], ["M9", 322.399, 74.470], ["M9", 322.399, 78.470], ["M9", 322.399, 82.470],
  ["M9", 322.399, 166.470], ["M9", 322.399, 170.470], ["M9", 322.399, 174.470], ["M9", 322.399, 178.470],
  ["M9", 370.399, 22.470], ["M9", 370.399, 26.470], ["M9", 370.399, 30.470], ["M9", 370.399, 34.470],
  ["M9", 370.399, 118.470], ["M9", 370.399, 122.470], ["M9", 370.399, 126.470], ["M9", 370.399, 130.470],
  ["M9", 370.399, 214.470], ["M9", 370.399, 218.470], ["M9", 370.399, 222.470], ["M9", 370.399, 226.470],
  ["M9", 418.399, 70.470], ["M9", 418.399, 74.470], ["M9", 418.399, 78.470], ["M9", 418.399, 82.470],
  ["M9", 418.399, 166.470], ["M9", 418.399, 170.470], ["M9", 418.399, 174.470], ["M9", 418.399, 178.470],
]
